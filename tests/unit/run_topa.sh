#!/bin/bash
# ============================================================================
# run_topa.sh  Unit tests of the AHB slave, timebase and history
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

build_root="${UNIT_BUILD:-build/unit}/topa"
seed="${UNIT_SEED:-1}"
mkdir -p "$build_root"

common=(rtl/strg_pkg.sv rtl/strg_sync.sv rtl/strg_reset_sync.sv rtl/strg_clock_gate.sv
        tests/unit/models/ICGx2_ASAP7_75t_L.sv tests/unit/models/fakeram7_256x256.sv)

# Build and run one testbench. A test passes only when it builds, exits
# with status 0 and prints its own PASS line last. Flops without a reset
# start from random values.
run_test() {
  local bench="$1"
  shift
  local work="$build_root/$bench"
  rm -rf "$work"
  mkdir -p "$work"

  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --x-assign unique --x-initial unique --top-module "$bench" --Mdir "$work" -o "$bench" \
        "${common[@]}" "$@" "tests/unit/$bench.sv" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "FAIL $bench: build"
    return 1
  fi

  "$work/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/run.log" 2>&1
  local code=$?
  grep -E "^(ERROR|WARNING)" "$work/run.log" | head -n 20
  if [ $code -eq 0 ] && [ "$(grep -v "^- " "$work/run.log" | tail -n 1)" = "PASS $bench" ]; then
    echo "PASS $bench"
    return 0
  fi
  tail -n 3 "$work/run.log"
  echo "FAIL $bench"
  return 1
}

status=0
run_test strg_timebase_tb rtl/strg_timebase.sv || status=1
run_test strg_history_tb rtl/strg_history_ram.sv rtl/strg_history.sv || status=1
run_test strg_ahb_tb rtl/strg_history_ram.sv rtl/strg_history.sv rtl/strg_ahb.sv || status=1
exit $status
