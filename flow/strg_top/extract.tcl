# ============================================================================
# extract.tcl  Extraction of a routed top for the next fix round
# ============================================================================
# The extraction drops the router's patches from the database, so it runs
# in a session of its own that saves no database; the fix round reads the
# routed database and this SPEF. ASAP7 has one set of extraction rules,
# which serves both corners.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STRG_OUTPUT).tmp
read_spef -corner slow $::env(STRG_OUTPUT).tmp
read_spef -corner fast $::env(STRG_OUTPUT).tmp
report_corners
file rename -force $::env(STRG_OUTPUT).tmp $::env(STRG_OUTPUT)
