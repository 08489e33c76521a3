# ============================================================================
# synth.tcl  Top synthesis with the lanes as plain black-box cells
# ============================================================================

source $::env(SCRIPTS_DIR)/synth.tcl

# The black-box lanes keep their parameter defaults on the instance, which
# the timers' Verilog readers reject. They are removed and the netlist is
# written again.
setparam -unset EB_DEPTH -unset LANE_SCAN t:strg_lane
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
