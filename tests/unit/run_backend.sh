#!/bin/bash
# ============================================================================
# run_backend.sh  Unit tests of the lane back end
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)

# STRG_RTL points the tests at another copy of the RTL
rtl=${STRG_RTL:-rtl}
build=${STRG_BUILD:-${STRG_UNIT_BUILD:-/tmp/strg_unit_backend.$$}}
mkdir -p "$build"

status=0

run_test() {
  local name=$1
  local top=$2
  shift 2
  if [[ -n ${STRG_UNIT_ONLY:-} && ! $name =~ $STRG_UNIT_ONLY ]]; then
    return
  fi
  local log="$build/$name.log"
  local object="$build/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       -I"$rtl" -y tests/unit/models --top-module "$top" -Mdir "$object" -j 2 \
       "$@" > "$log.build" 2>&1; then
    echo "FAIL $name: build, see $log.build"
    status=1
    return
  fi
  if "$object/V$top" +verilator+quiet ${STRG_UNIT_PLUSARGS:-} > "$log" 2>&1 && grep -v "^- " "$log" | tail -n 1 | grep -qx "PASS"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m 1 -E "ERROR|FAIL|Assertion" "$log")"
    status=1
  fi
}

# Elastic buffer at every legal depth, each with its own clock phase
for depth in 8 9 10 11 12 13 14; do
  run_test "elastic_buffer_depth$depth" strg_elastic_buffer_tb \
    -GDEPTH=$depth -GSEED=$((depth * 37)) \
    $rtl/strg_pkg.sv $rtl/strg_sync.sv $rtl/strg_clock_gate.sv $rtl/strg_elastic_buffer.sv \
    tests/unit/strg_elastic_buffer_tb.sv
done

# Lane clock faster than the core clock, so the phase slides through a cycle
run_test "elastic_buffer_drift" strg_elastic_buffer_tb \
  -GDEPTH=12 -GSEED=5 -GLANE_HALF=499 -GCORE_HALF=500 \
  $rtl/strg_pkg.sv $rtl/strg_sync.sv $rtl/strg_clock_gate.sv $rtl/strg_elastic_buffer.sv \
  tests/unit/strg_elastic_buffer_tb.sv

# Gearbox fill count and window
run_test "gearbox" strg_gearbox_tb \
  $rtl/strg_pkg.sv $rtl/strg_clock_gate.sv $rtl/strg_gearbox.sv tests/unit/strg_gearbox_tb.sv

# Block lock, descrambler and decode on the model's lane vectors
backend="$rtl/strg_pkg.sv $rtl/strg_clock_gate.sv $rtl/strg_gearbox.sv $rtl/strg_block_lock.sv
         $rtl/strg_descramble.sv $rtl/strg_block_decode.sv tests/unit/strg_block_lock_tb.sv"
for case in lane_workload lane_am40g lane_pcie_eieos lane_pcie_skp; do
  run_test "block_lock_$case" strg_block_lock_tb -GCASE="\"$case\"" $backend
done

# Whole lane: loads that change cfg_mode, and mode 3 blocks that begin
# like a SKP, with and without a re-alignment
lane_lock="$build/lane_lock"
if [[ -z ${STRG_UNIT_ONLY:-} || lane_lock =~ $STRG_UNIT_ONLY ]]; then
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       -y "$rtl" -y tests/unit/models --top-module strg_lane_lock_tb -Mdir "$lane_lock" -j 2 \
       "$rtl/strg_pkg.sv" "$rtl/strg_lane.sv" tests/unit/strg_lane_lock_tb.sv > "$lane_lock.build" 2>&1; then
    for case in lane_reload lane_lookalike lane_realign; do
      log="$build/lane_lock_$case.log"
      "$lane_lock/Vstrg_lane_lock_tb" +verilator+quiet +case=$case > "$log" 2>&1
      if grep -v "^- " "$log" | tail -n 1 | grep -qx "PASS"; then
        echo "PASS lane_lock_$case"
      else
        grep -E "^FAIL .*: [0-9]+ times$" "$log" | head -n 30
        echo "FAIL lane_lock_$case: see $log"
        status=1
      fi
    done
  else
    echo "FAIL lane_lock: build, see $lane_lock.build"
    status=1
  fi
fi

exit $status
