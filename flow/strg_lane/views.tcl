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

# Sign-off reads one model a corner in every mode, so the models carry
# both modes' arcs. scan_en and test_mode are freed, so the shift paths
# from the scan ports and the bypassed resets are written beside the
# functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]

# core_rst_n crosses the whole top to reach the lanes, and its bypass
# through the core reset tree took 565 ps of the 800 ps reset bound (lane
# run 42 at SS) where the functional path to the synchroniser takes 52 ps.
# Only the synchroniser is kept in its arcs, and flat timing covers the
# bypass in shift mode. lane_rst_n keeps the bypass, which gives the top's
# shift-mode hold its arc.
set core_reset_sync [get_pins u_core_reset.stage_q*/RESETN]
set core_reset_bypass {}
foreach pin [concat [all_registers -edge_triggered -data_pins] [get_pins -hierarchical */RESETN]] {
    if {[lsearch -exact $core_reset_sync $pin] < 0} {
        lappend core_reset_bypass $pin
    }
}
set_false_path -from [get_ports core_rst_n] -to $core_reset_bypass
set_false_path -from [get_ports core_rst_n] -to [all_outputs]

# The reset synchronisers release asynchronously in both modes, and in
# shift mode their output reaches no register, so neither mode checks
# removal at their first flops. Left in, that check gave lane_rst_n a hold
# arc of 188 ps at SS, which the top can meet only with a delay line that
# breaks the functional reset bound on the same pin.
set_false_path -hold -from [get_ports {lane_rst_n core_rst_n}] \
    -to [get_pins {u_lane_reset.stage_q*/RESETN u_core_reset.stage_q*/RESETN}]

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

# ----------------------------------------------------------------------------
# Port limits
# ----------------------------------------------------------------------------
# write_timing_model gives the ports no slew or load limit, so the top
# would neither repair nor check what crosses them. Each input takes the
# max_transition of the cell pins it drives and each output the
# max_capacitance of its driver, the tighter of the SS and FF libraries.
set library_text {}

proc library_files {corner flavour} {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    return [list \
        $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

proc library_text {file} {
    if {![dict exists $::library_text $file]} {
        if {[string match *.gz $file]} {
            dict set ::library_text $file [exec zcat $file]
        } else {
            set channel [open $file]
            dict set ::library_text $file [read $channel]
            close $channel
        }
    }
    return [dict get $::library_text $file]
}

# A clock port reaches thousands of register pins before the tree is built,
# so each cell pin is looked up once.
set pin_limits {}

proc pin_limit {corner cell pin attribute} {
    set key [list $corner $cell $pin $attribute]
    if {![dict exists $::pin_limits $key]} {
        dict set ::pin_limits $key [library_limit $corner $cell $pin $attribute]
    }
    return [dict get $::pin_limits $key]
}

proc library_limit {corner cell pin attribute} {
    regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour
    foreach file [library_files $corner $flavour] {
        set text [library_text $file]
        set start [string first "cell ($cell)" $text]
        if {$start < 0} {
            continue
        }
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set pin_start [string first "pin ($pin)" $body]
        set pin_end [string first "\n    pin (" $body [expr {$pin_start + 1}]]
        set pin_body [string range $body $pin_start [expr {$pin_end < 0 ? "end" : $pin_end}]]
        if {$pin_start >= 0 && [regexp "\n\\s*$attribute : (\[0-9.\]+);" $pin_body -> value]} {
            return $value
        }
        if {[regexp "default_$attribute : (\[0-9.\]+);" $text -> value]} {
            return $value
        }
        return {}
    }
    error "no Liberty cell $cell at $corner"
}

proc port_limit {bterm} {
    set attribute [expr {[$bterm getIoType] eq "INPUT" ? "max_transition" : "max_capacitance"}]
    set limit {}
    foreach iterm [[$bterm getNet] getITerms] {
        set drives [expr {$attribute eq "max_capacitance"}]
        if {[$iterm isOutputSignal] != $drives} {
            continue
        }
        set cell [[[$iterm getInst] getMaster] getName]
        foreach corner {SS FF} {
            lappend limit {*}[pin_limit $corner $cell [[$iterm getMTerm] getName] $attribute]
        }
    }
    if {$limit eq {}} {
        return {}
    }
    return [list $attribute [tcl::mathfunc::min {*}$limit]]
}

set limits {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set limit [port_limit $bterm]
    if {$limit ne {}} {
        dict set limits [$bterm getName] $limit
    }
}

# Each limit goes below its pin's direction line.
set channel [open $build/$name.lib]
set lines [split [read $channel] \n]
close $channel
set written {}
set port {}
set added 0
foreach line $lines {
    lappend written $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
        continue
    }
    if {[dict exists $limits $port] && [regexp {^(\s*)direction : (input|output);} $line -> indent]} {
        lassign [dict get $limits $port] attribute value
        lappend written "$indent$attribute : $value;"
        incr added
        set port {}
    }
}
set channel [open $build/$name.lib w]
puts -nonewline $channel [join $written \n]
close $channel
puts "port limits written on $added of [dict size $limits] pins"

set marker [open $::env(STRG_OUTPUT) w]
puts $marker "views written"
close $marker
