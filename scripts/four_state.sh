#!/bin/sh
# ============================================================================
# four_state.sh  Control outputs after reset in a four-state simulation
# ============================================================================

level=${1:?usage: four_state.sh strg_lane|strg_top}
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
work=${STRG_WORK:-build/checks/four_state_$level}
lane_netlist=${STRG_LANE_NETLIST:-build/strg_lane/final.v}
top_netlist=${STRG_TOP_NETLIST:-build/strg_top/final.v}

fail() {
    echo "FAIL  $level four-state: $1"
    exit 1
}

case $level in
    strg_lane) bench=four_state_lane_tb
               netlists=$lane_netlist ;;
    strg_top)  bench=four_state_top_tb
               netlists="$lane_netlist $top_netlist $root/tests/unit/models/fakeram7_256x256.sv" ;;
    *)         fail "unknown level" ;;
esac
mkdir -p "$work" || fail "cannot create $work"

STRG_MODELS=$work/cells.v yosys -q -c "$scripts/sim_models.tcl" > "$work/models.log" 2>&1 ||
    fail "no cell models, see $work/models.log"

for netlist in $netlists; do
    [ -r "$netlist" ] || fail "cannot read $netlist"
done
iverilog -g2012 -o "$work/sim.vvp" -s $bench "$work/cells.v" $netlists "$scripts/$bench.sv" \
    > "$work/compile.log" 2>&1 ||
    { tail -n 20 "$work/compile.log"; fail "netlist does not compile"; }

vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
grep -E "^(PASS|FAIL)" "$work/sim.log" | tail -n 25
verdict=$(grep -E "^(PASS|FAIL)" "$work/sim.log" | tail -n 1)
case $verdict in
    PASS*) exit 0 ;;
    FAIL*) exit 1 ;;
    *)     fail "simulation ended without a verdict, see $work/sim.log" ;;
esac
