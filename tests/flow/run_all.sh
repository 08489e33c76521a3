#!/bin/bash
# ============================================================================
# run_all.sh  Tests of the flow's own procedures
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
build=$(mktemp -d /tmp/strg_flow_tests.XXXXXX)
status=0

# A test passes when openroad ends normally and its last line is PASS
for test in tests/flow/*.tcl; do
  name=$(basename "$test" .tcl)
  log=$build/$name.log
  if STRG_ROOT=$root STRG_LEVEL=strg_lane STRG_BUILD=$build FLOW_THREADS=2 \
       timeout 600 openroad -exit -no_init "$test" > "$log" 2>&1 \
     && tail -n 1 "$log" | grep -qx PASS; then
    echo "PASS $name"
  else
    cat "$log"
    echo "FAIL $name"
    status=1
  fi
done

rm -rf "$build"
exit $status
