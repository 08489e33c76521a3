# ============================================================================
# views.tcl  Lane abstract and timing models for the top
# ============================================================================

# One corner per session, or every model gets the slow clock-to-output.
# The slow model keeps the plain name, which the top's placement reads.
set root     $::env(STRG_ROOT)
set build    $::env(STRG_BUILD)
set corner   $::env(STRG_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

read_db $::env(STRG_INPUT)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc,
# so the constraints are read here without set_driving_cell.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
if {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/strg_lane.func.sdc

# Routed views read the extracted parasitics of their corner.
set spef $build/final_$corner.spef
if {[string match *final.odb $::env(STRG_INPUT)]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set name [expr {$corner eq "SS" ? "strg_lane" : "strg_lane_$corner"}]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/strg_lane.lef
}
write_timing_model -library_name strg_lane_$corner -cell_name strg_lane $build/$name.lib

set marker [open $::env(STRG_OUTPUT) w]
puts $marker "views written"
close $marker
