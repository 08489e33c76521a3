# ============================================================================
# eco_route.tcl  Detailed route of the repaired top from its guides
# ============================================================================
# The repair stage took up every signal and clock wire and brought the
# global route up to date, so the whole top is routed again from its guides.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

detailed_route -output_drc $build/logs/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
