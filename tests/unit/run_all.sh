#!/bin/bash
# ============================================================================
# run_all.sh  Unit tests of every RTL unit
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

status=0
for suite in run_frontend.sh run_backend.sh run_topa.sh run_topb.sh; do
  if [ ! -x "tests/unit/$suite" ]; then
    echo "FAIL $suite: missing"
    status=1
    continue
  fi
  if "tests/unit/$suite"; then
    echo "PASS $suite"
  else
    echo "FAIL $suite"
    status=1
  fi
done
exit $status
