# ============================================================================
# scan_stitch.tcl  Lane port cells freed, then chains by location
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage

# The lane port cells were held north of their lanes through global
# placement. Detailed placement legalizes them from there.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^gen_port\\?\[[0-7]\\?\]\.u_port\.} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "$freed lane port cells freed"

source $::env(STRG_ROOT)/flow/common/scan_chains.tcl
save_stage
