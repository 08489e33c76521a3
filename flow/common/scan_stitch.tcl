# ============================================================================
# scan_stitch.tcl  Scan chains reordered by location
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage
source $::env(STRG_ROOT)/flow/common/scan_chains.tcl
save_stage
