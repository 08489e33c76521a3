# ============================================================================
# eco.tcl  Top timing repair on the routed database
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The extraction rules have one corner, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef -corner slow $build/eco_input.spef
read_spef -corner fast $build/eco_input.spef
report_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# No repair runs on the routed top yet. A detailed route over the kept wires
# of a routed block gave 509,277 violations halfway through its first pass,
# and a swap-only repair with an incremental route open took the wires off
# 1,210 nets and still sized two cells up and swapped pins on eleven. The
# stage reports the extracted slack, and the misses stay open.
report_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

save_stage
