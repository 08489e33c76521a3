#!/bin/sh
# ============================================================================
# scan_shift.sh  Scan shift simulation through every chain
# ============================================================================

level=${1:?usage: scan_shift.sh strg_lane|strg_top}
scripts=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$scripts")
work=${STRG_WORK:-build/checks/scan_shift_$level}
lane_db=${STRG_LANE_DB:-build/strg_lane/final.odb}
lane_netlist=${STRG_LANE_NETLIST:-build/strg_lane/final.v}
top_db=${STRG_TOP_DB:-build/strg_top/final.odb}
top_netlist=${STRG_TOP_NETLIST:-build/strg_top/final.v}

fail() {
    echo "FAIL  $level scan shift: $1"
    exit 1
}

case $level in
    strg_lane) bench=scan_shift_lane_tb ;;
    strg_top)  bench=scan_shift_top_tb ;;
    *)         fail "unknown level" ;;
esac
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Chains from the databases
# ----------------------------------------------------------------------------
STRG_DB=$lane_db STRG_CHAINS=$work/strg_lane_chains.txt \
    openroad -exit -no_init "$scripts/scan_lengths.tcl" > "$work/strg_lane_chains.log" 2>&1
status=$?
grep -E "^(chain|PASS|FAIL)" "$work/strg_lane_chains.log"
[ $status -eq 0 ] || fail "lane chains not traced, see $work/strg_lane_chains.log"

netlists=$lane_netlist
if [ "$level" = strg_top ]; then
    STRG_DB=$top_db STRG_CHAINS=$work/strg_top_chains.txt STRG_LANE_CHAINS=$work/strg_lane_chains.txt \
        openroad -exit -no_init "$scripts/scan_lengths.tcl" > "$work/strg_top_chains.log" 2>&1
    status=$?
    grep -E "^(chain|PASS|FAIL)" "$work/strg_top_chains.log"
    [ $status -eq 0 ] || fail "top chains not traced, see $work/strg_top_chains.log"
    netlists="$lane_netlist $top_netlist $root/tests/unit/models/fakeram7_256x256.sv"
fi

# ----------------------------------------------------------------------------
# Cell models and simulation
# ----------------------------------------------------------------------------
STRG_MODELS=$work/cells.v yosys -q -c "$scripts/sim_models.tcl" > "$work/models.log" 2>&1 ||
    fail "no cell models, see $work/models.log"

for netlist in $netlists; do
    [ -r "$netlist" ] || fail "cannot read $netlist"
done
iverilog -g2012 -o "$work/sim.vvp" -s $bench "$work/cells.v" $netlists \
    "$scripts/scan_shift_check.sv" "$scripts/$bench.sv" > "$work/compile.log" 2>&1 ||
    { tail -n 20 "$work/compile.log"; fail "netlist does not compile"; }

vvp -n "$work/sim.vvp" +chains=$work/${level}_chains.txt.hex > "$work/sim.log" 2>&1
grep -E "^(chain|PASS|FAIL)" "$work/sim.log" | tail -n 40
verdict=$(grep -E "^(PASS|FAIL)" "$work/sim.log" | tail -n 1)
case $verdict in
    PASS*) exit 0 ;;
    FAIL*) exit 1 ;;
    *)     fail "simulation ended without a verdict, see $work/sim.log" ;;
esac
