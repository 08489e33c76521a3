#!/bin/bash
# ============================================================================
# run_frontend.sh  Unit tests of the lane front end
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
repo=$(pwd)

# STRG_RTL points the tests at another copy of the RTL
rtl=${STRG_RTL:-$repo/rtl}
if [ -n "${STRG_BUILD:-}" ]; then
  build=$STRG_BUILD
else
  build=$(mktemp -d /tmp/strg_frontend.XXXXXX)
  trap 'rm -rf "$build"' EXIT
fi
mkdir -p "$build"

status=0

# Range and error analysis
if python3 model/range_analysis.py --rtl "$rtl" > "$build/range_analysis.log" 2>&1; then
  echo "PASS range_analysis"
else
  cat "$build/range_analysis.log"
  echo "FAIL range_analysis"
  status=1
fi

# Unit benches
for unit in strg_crossing strg_interp strg_cdr strg_cdr_filter strg_slicer strg_recovery strg_line; do
  work="$build/$unit"
  rm -rf "$work"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${unit}_tb" --Mdir "$work" \
      "$rtl/strg_pkg.sv" "$rtl/strg_lane_capture.sv" "$rtl/strg_crossing.sv" "$rtl/strg_interp.sv" \
      "$rtl/strg_cdr.sv" "$rtl/strg_slicer.sv" "tests/unit/${unit}_tb.sv" \
      > "$work.build.log" 2>&1; then
    cat "$work.build.log"
    echo "FAIL ${unit}_tb: build"
    status=1
    continue
  fi
  (cd "$repo" && "$work/V${unit}_tb") > "$work.log" 2>&1
  grep -v '^- ' "$work.log" | grep -E '^(ERROR|FIGURE|strg_)' | head -40
  if [ "$(grep -v '^- ' "$work.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS ${unit}_tb"
  else
    tail -n 5 "$work.log"
    echo "FAIL ${unit}_tb"
    status=1
  fi
done

# CDR loop delay
if python3 scripts/cdr_loop.py --rtl "$rtl" --build "$build/cdr_loop"; then
  echo "PASS cdr_loop"
else
  echo "FAIL cdr_loop"
  status=1
fi

exit $status
