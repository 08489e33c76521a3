# ============================================================================
# open.tcl  Libraries, wire models and threads for every stage
# ============================================================================

set root     $::env(STRG_ROOT)
set level    $::env(STRG_LEVEL)
set build    $::env(STRG_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
set flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Slow corner only: placement repairs setup, and hold waits for the tree.
set lib_dir $platform/lib/NLDM
set lib_files {}
foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    lappend lib_files \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

if {$level eq "strg_top"} {
    lappend lef_files $platform/lef/fakeram7_256x256.lef
    lappend lib_files $lib_dir/fakeram7_256x256.lib
    lappend lef_files $build/../strg_lane/strg_lane.lef
    lappend lib_files $build/../strg_lane/strg_lane.lib
}

source $platform/liberty_suppressions.tcl
foreach lib $lib_files {
    read_liberty $lib
}

# Same barred cells as synthesis, apart from the scan and clock gate cells
# that the flow places on purpose.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Lanes route to M6 and the top to M7. M8 and M9 carry power only.
set top_signal_layer [expr {$level eq "strg_top" ? "M7" : "M6"}]

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc open_stage {} {
    global lef_files
    if {[string match *.odb $::env(STRG_INPUT)]} {
        read_db $::env(STRG_INPUT)
        set_routing_layers -signal M2-$::top_signal_layer -clock M4-$::top_signal_layer
        set_global_routing_layer_adjustment M2-$::top_signal_layer 0.25
    } else {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_verilog $::env(STRG_INPUT)
        link_design $::level
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc read_constraints {} {
    read_sdc $::root/constraints/$::level.func.sdc
}

# Cells added by a stage get their supply pins before the database is saved.
proc save_stage {} {
    global_connect
    write_db $::env(STRG_OUTPUT)
}
