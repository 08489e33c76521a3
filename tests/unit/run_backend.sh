#!/bin/bash
# ============================================================================
# run_backend.sh  Unit tests of the lane back end
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)

# STRG_RTL points the tests at another copy of the RTL
rtl=${STRG_RTL:-$root/rtl}
build=${STRG_BUILD:-${STRG_UNIT_BUILD:-/tmp/strg_unit_backend.$$}}
mkdir -p "$build"

status=0

selected() {
  [[ -z ${STRG_UNIT_ONLY:-} || $1 =~ $STRG_UNIT_ONLY ]]
}

build_test() {
  local name=$1
  local top=$2
  shift 2
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
       -I"$rtl" -y tests/unit/models --top-module "$top" -Mdir "$build/$name" -j 2 \
       "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    status=1
    return 1
  fi
}

# A run passes when its last line, apart from the simulator's own, is PASS
run_binary() {
  local log=$1
  shift
  "$@" +verilator+quiet ${STRG_UNIT_PLUSARGS:-} > "$log" 2>&1 && grep -v "^- " "$log" | tail -n 1 | grep -qx "PASS"
}

run_test() {
  local name=$1
  local top=$2
  shift 2
  selected "$name" || return
  build_test "$name" "$top" "$@" || return
  if run_binary "$build/$name.log" "$build/$name/V$top"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m 1 -E "ERROR|FAIL|Assertion" "$build/$name.log")"
    status=1
  fi
}

# Each case is a built binary and its plusargs, and the cases pass as one test
run_cases() {
  local name=$1
  shift
  local count=0
  local failures=0
  local first=""
  local log
  for case in "$@"; do
    count=$((count + 1))
    log="$build/$name.$count.log"
    if ! run_binary "$log" $case; then
      failures=$((failures + 1))
      if [ -z "$first" ]; then
        first="${case#"$build/"}: $(grep -m 1 -E "ERROR|FAIL|Assertion" "$log")"
      fi
    fi
  done
  if [ $failures -eq 0 ]; then
    echo "PASS $name ($count runs)"
  else
    echo "FAIL $name ($failures of $count runs), first $first"
    status=1
  fi
}

buffer="$rtl/strg_pkg.sv $rtl/strg_sync.sv $rtl/strg_clock_gate.sv $rtl/strg_elastic_buffer.sv
        tests/unit/strg_elastic_buffer_tb.sv"

# Elastic buffer at every legal depth, each with its own clock phase
for depth in 8 9 10 11 12 13 14; do
  run_test "elastic_buffer_depth$depth" strg_elastic_buffer_tb \
    -GDEPTH=$depth -GSEED=$((depth * 37)) $buffer
done

# Lane clock faster than the core clock, so the phase slides through a cycle
run_test "elastic_buffer_drift" strg_elastic_buffer_tb \
  -GDEPTH=12 -GSEED=5 -GLANE_HALF=499 -GCORE_HALF=500 $buffer

# Lane phases across one core cycle
phases="10 125 250 375 500 625 750 875 990"

# Clear handshake with wire delay on both phase buses, or with one phase
# synchroniser a cycle late, at three seeds and at every phase of the list.
# The phase buses are bounded at 200 ps, and the longer delays show margin.
if selected "elastic_buffer_margin"; then
  built=yes
  for seed in 1 2 3; do
    build_test "elastic_buffer_margin_seed$seed" strg_elastic_buffer_tb \
      -GDEPTH=8 -GSEED=$seed $buffer || built=no
  done
  if [ $built = yes ]; then
    for variant in phase_delay=0 phase_delay=200 phase_delay=400 phase_delay=800 late_sync=wr_phase late_sync=rd_phase; do
      cases=()
      for seed in 1 2 3; do
        cases+=("$build/elastic_buffer_margin_seed$seed/Vstrg_elastic_buffer_tb +$variant")
      done
      for phase in $phases; do
        cases+=("$build/elastic_buffer_margin_seed1/Vstrg_elastic_buffer_tb +$variant +lane_phase=$phase")
      done
      run_cases "elastic_buffer_margin_${variant/=/_}" "${cases[@]}"
    done
  fi
fi

# Lane offset after resets of each side through the buffer and the lane
# port, with wire delay on the phase buses and with either phase
# synchroniser a cycle late. Flops without a reset start from random values.
if selected "lane_offset" && build_test "lane_offset" strg_lane_offset_tb \
     --x-assign unique --x-initial unique \
     "$rtl/strg_pkg.sv" "$rtl/strg_sync.sv" "$rtl/strg_reset_sync.sv" "$rtl/strg_clock_gate.sv" \
     "$rtl/strg_elastic_buffer.sv" "$rtl/strg_timebase.sv" "$rtl/strg_lane_port.sv" \
     tests/unit/strg_lane_offset_tb.sv; then
  for late in none wr_phase rd_phase; do
    for delay in 0 100 400 600 800; do
      cases=()
      for phase in $phases; do
        seed=$((phase + delay + 1))
        cases+=("$build/lane_offset/Vstrg_lane_offset_tb +verilator+rand+reset+2 +verilator+seed+$seed +lane_phase=$phase +phase_delay=$delay +late_sync=$late")
      done
      run_cases "lane_offset_delay${delay}_late_$late" "${cases[@]}"
    done
  done
fi

# Gearbox fill count and window
run_test "gearbox" strg_gearbox_tb \
  "$rtl/strg_pkg.sv" "$rtl/strg_clock_gate.sv" "$rtl/strg_gearbox.sv" tests/unit/strg_gearbox_tb.sv

# Block lock, descrambler and decode on the model's lane vectors
backend="$rtl/strg_pkg.sv $rtl/strg_clock_gate.sv $rtl/strg_gearbox.sv $rtl/strg_block_lock.sv
         $rtl/strg_descramble.sv $rtl/strg_block_decode.sv tests/unit/strg_block_lock_tb.sv"
for case in lane_workload lane_am40g lane_pcie_eieos lane_pcie_skp; do
  run_test "block_lock_$case" strg_block_lock_tb -GCASE="\"$case\"" $backend
done

# Whole lane at the ports: mode-changing loads, a SKP lookalike,
# re-alignment after a slip and SKP ordered sets straight after long heads
lane_lock="$build/lane_lock"
if selected "lane_lock" && build_test "lane_lock" strg_lane_lock_tb \
     -y "$rtl" "$rtl/strg_pkg.sv" "$rtl/strg_lane.sv" tests/unit/strg_lane_lock_tb.sv; then
  for case in lane_reload lane_lookalike lane_realign lane_skp_after_head lane_head_decisions; do
    log="$build/lane_lock_$case.log"
    if run_binary "$log" "$lane_lock/Vstrg_lane_lock_tb" +case=$case; then
      echo "PASS lane_lock_$case"
    else
      grep -E "^FAIL .*: [0-9]+ times$" "$log" | head -n 30
      echo "FAIL lane_lock_$case: see $log"
      status=1
    fi
  done
fi

exit $status
