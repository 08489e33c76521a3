# ============================================================================
# detail_route.tcl  Detailed route of signal and clock nets
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list -output_drc $build/logs/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# The kit's technology LEF has no antenna rules, so no diodes are inserted.

save_stage
