# ============================================================================
# estimate_spef.tcl  Placement estimate of parasitics as SPEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

if {[catch {read_db $::env(STRG_DB)} message]} {
    puts "FAIL  cannot read $::env(STRG_DB): $message"
    exit 1
}

# Wire models of the flow, with the lane's timing view at the top
source $platform/liberty_suppressions.tcl
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_*.lib*] {
    read_liberty $lib
}
if {[[ord::get_db_block] getName] eq "strg_top"} {
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty $::env(STRG_LANE_LIB)
}
source $platform/setRC.tcl

estimate_parasitics -placement -spef_file $::env(STRG_SPEF)
puts "PASS  placement estimate written to $::env(STRG_SPEF)"
