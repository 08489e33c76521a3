#!/bin/bash
# ============================================================================
# run_topb.sh  Unit tests of the lane port, deskew, matcher and sequencer
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

# STRG_RTL points the tests at another copy of the RTL
rtl="${STRG_RTL:-rtl}"
build_root="${STRG_BUILD:-${UNIT_BUILD:-build/unit}}/topb"
seed="${UNIT_SEED:-1}"
mkdir -p "$build_root"

common=("$rtl/strg_pkg.sv" "$rtl/strg_sync.sv" "$rtl/strg_clock_gate.sv"
        tests/unit/models/ICGx2_ASAP7_75t_L.sv)

# A test passes only when it builds, exits with status 0 and prints its
# own PASS line last. Flops without a reset start from random values.
run_test() {
  local bench="$1"
  shift
  local work="$build_root/$bench"
  rm -rf "$work"
  mkdir -p "$work"

  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module "$bench" --Mdir "$work" -o "$bench" \
        "${common[@]}" "$@" "tests/unit/$bench.sv" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "FAIL $bench: build"
    return 1
  fi

  "$work/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/run.log" 2>&1
  local code=$?
  grep -E "^ERROR" "$work/run.log" | head -n 20
  if [ $code -eq 0 ] && [ "$(grep -v "^- " "$work/run.log" | tail -n 1)" = "PASS $bench" ]; then
    echo "PASS $bench"
    return 0
  fi
  tail -n 3 "$work/run.log"
  echo "FAIL $bench"
  return 1
}

status=0
run_test strg_lane_port_tb "$rtl/strg_lane_port.sv" || status=1
run_test strg_deskew_tb "$rtl/strg_deskew.sv" || status=1
run_test strg_link_descramble_tb "$rtl/strg_link_descramble.sv" || status=1
run_test strg_matcher_tb "$rtl/strg_matcher.sv" || status=1
run_test strg_sequencer_tb "$rtl/strg_sequencer.sv" || status=1
exit $status
