# ============================================================================
# flat_open.tcl  Netlists, libraries and parasitics of one corner
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

set level     [setting STRG_LEVEL strg_top]
set corner    [setting STRG_CORNER SS]
set lane_view [setting STRG_LANE_VIEW netlist]
set platform  $::env(FLOW_HOME)/platforms/asap7
if {$lane_view ni {netlist model}} {
    fail "STRG_LANE_VIEW is $lane_view, not netlist or model"
}
if {$lane_view eq "model" && $level ne "strg_top"} {
    fail "lane timing models apply to strg_top only"
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# The kit's tables carry timing groups on output ports, which sta reports
# once per cell and otherwise ignores.
suppress_msg 1212
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib

# The model view reads each lane as its timing model, as sign-off does.
if {$lane_view eq "model"} {
    set lane_libs {SS strg_lane.lib TT strg_lane_TT.lib FF strg_lane_FF.lib}
    set lane_lib  [setting STRG_LANE_LIB build/strg_lane/[dict get $lane_libs $corner]]
    if {![file readable $lane_lib]} {
        fail "cannot read $lane_lib"
    }
    read_liberty $lane_lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The netlist view links the top with the lane's gate netlist in place of
# its timing model, so every lane register is seen.
set lane_netlist [setting STRG_LANE_NETLIST build/strg_lane/final.v]
set top_netlist  [setting STRG_TOP_NETLIST build/strg_top/final.v]
set netlists {}
if {$lane_view eq "netlist"} {
    lappend netlists $lane_netlist
}
if {$level eq "strg_top"} {
    lappend netlists $top_netlist
}
foreach netlist $netlists {
    if {![file readable $netlist]} {
        fail "cannot read $netlist"
    }
    read_verilog $netlist
}
if {![link_design $level]} {
    fail "cannot link $level"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set lane_spef [setting STRG_LANE_SPEF build/strg_lane/final_$corner.spef]
set top_spef  [setting STRG_TOP_SPEF build/strg_top/final_$corner.spef]
set parasitics [setting STRG_PARASITICS extracted]

# Each lane instance gets the lane's parasitics under its own path.
set lanes {}
if {$level eq "strg_top"} {
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq "strg_lane"} {
            lappend lanes [get_full_name $inst]
        }
    }
    if {[llength $lanes] != 8} {
        fail "[llength $lanes] lane instances in $top_netlist, not 8"
    }
}

set spefs {}
if {$lane_view eq "netlist"} {
    lappend spefs $lane_spef
}
if {$level eq "strg_top"} {
    lappend spefs $top_spef
}
foreach spef $spefs {
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
}
if {$level eq "strg_top"} {
    read_spef $top_spef
    if {$lane_view eq "netlist"} {
        foreach lane $lanes {
            read_spef -path $lane $lane_spef
        }
    }
} else {
    read_spef $lane_spef
}
puts "Parasitics: $parasitics ([join $spefs {, }]), corner $corner, lanes as $lane_view"
