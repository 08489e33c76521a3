# ============================================================================
# repair.tcl  Electrical and setup repair after placement
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
repair_design

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

estimate_parasitics -placement
report_design_area
report_tns
report_wns

save_stage
