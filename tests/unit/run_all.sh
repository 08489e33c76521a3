#!/bin/bash
# ============================================================================
# run_all.sh  Unit tests of every RTL unit
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

logs=$(mktemp -d /tmp/strg_units.XXXXXX)
suites="run_frontend.sh run_backend.sh run_topa.sh run_topb.sh"

# Suites side by side
for suite in $suites; do
  if [ -x "tests/unit/$suite" ]; then
    "tests/unit/$suite" > "$logs/$suite.log" 2>&1 &
    echo $! > "$logs/$suite.pid"
  fi
done

# Results
status=0
for suite in $suites; do
  if [ ! -f "$logs/$suite.pid" ]; then
    echo "FAIL $suite: missing"
    status=1
    continue
  fi
  if wait "$(cat "$logs/$suite.pid")"; then
    grep -E "^(PASS|FAIL)" "$logs/$suite.log"
    echo "PASS $suite"
  else
    cat "$logs/$suite.log"
    echo "FAIL $suite"
    status=1
  fi
done

rm -rf "$logs"
exit $status
