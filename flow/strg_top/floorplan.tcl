# ============================================================================
# floorplan.tcl  Top L outline, lanes, SRAMs and pins
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage
read_constraints

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
# The lane and SRAM of each lane carry the lane number as their first index.
proc by_lane {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name &&
            [regexp {\[([0-7])\\?\]} [$inst getName] -> lane]} {
            dict set found $lane $inst
        }
    }
    if {[dict size $found] != 8} {
        error "expected 8 instances of $master_name, found [dict size $found]"
    }
    return $found
}
set lanes [by_lane strg_lane]
set srams [by_lane fakeram7_256x256]

set lane_master [[dict get $lanes 0] getMaster]
set sram_master [[dict get $srams 0] getMaster]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The lane row sets the width. The band above it is 63 um high, the SRAM row
# sits over the band's west part, and the notch takes 35% of the width and
# 40% of the height.
set site_width 0.054
set row_height 0.270
proc on_sites {value} {
    return [expr {round($value / $::site_width) * $::site_width}]
}
proc on_rows {value} {
    return [expr {round($value / $::row_height) * $::row_height}]
}

set margin       [expr {8 * $row_height}]
set lane_channel [expr {floor(12.0 / $site_width) * $site_width}]
set band_height  63.0
set sram_channel 12.0
set ahb_width    30.0

set die_width  [on_sites [expr {2 * $margin + 8 * $lane_width + 7 * $lane_channel}]]
set band_low   [on_rows [expr {$margin + $lane_height + $lane_channel}]]
set band_high  [on_rows [expr {$band_low + $band_height}]]
set die_height [on_rows [expr {max($band_high / 0.60,
                                   $band_high + $sram_channel + $sram_height + $margin + $sram_channel)}]]
set notch_x    [on_sites [expr {0.65 * $die_width}]]
set notch_y    [on_rows [expr {$die_height - 0.40 * $die_height}]]
if {$notch_y < $band_high} {
    set notch_y $band_high
}
puts [format "Top die %.3f x %.3f um, notch from x %.3f and y %.3f" $die_width $die_height $notch_x $notch_y]

initialize_floorplan \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $margin $margin \
                     [expr {$die_width - $margin}] $margin \
                     [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
                     [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                     [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
                     $margin [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set notch_file [open $build/notch.txt w]
puts $notch_file [list $notch_x $notch_y $die_width $die_height]
close $notch_file

# Routing
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
remove_buffers
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# A row along the south edge in lane order, lane 0 at the west.
dict for {lane inst} $lanes {
    set x [expr {$margin + $lane * ($lane_width + $lane_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# A row above the band, west of the notch, in lane order. Pins face west
# into a channel that holds the write path's hold buffers.
set sram_y [on_rows [expr {$band_high + $sram_channel}]]
dict for {lane inst} $srams {
    set x [on_sites [expr {$margin + $ahb_width + $lane * ($sram_width + $sram_channel)}]]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
}
foreach inst [concat [dict values $lanes] [dict values $srams]] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_size {0.024 0.240}

# place_pins fails on a polygon die, so every pin is placed here. Each lane
# pin of the top sits straight below the lane's own pin, so samples, reset
# and clock run as short vertical wires on M5.
dict for {lane inst} $lanes {
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {![regexp {^lane_(clk|rst_n|sample.*)$} $name -> suffix]} {
            continue
        }
        set box [$term getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name lane${lane}_$suffix -layer M5 -pin_size $pin_size \
            -location [list $x 0] -force_to_die_boundary
    }
}

# Core clock, core reset and trigger on the notch's inner edges, with the
# clock at the inner corner, near the centre of the L.
place_pin -pin_name core_clk -layer M4 -pin_size [list 0.240 0.024] \
    -location [list $notch_x [expr {$notch_y + 2.0}]]
place_pin -pin_name core_rst_n -layer M4 -pin_size [list 0.240 0.024] \
    -location [list $notch_x [expr {$notch_y + 4.0}]]
set x [expr {$notch_x + 2.0}]
foreach port [get_ports trig_*] {
    place_pin -pin_name [get_name $port] -layer M5 -pin_size $pin_size -location [list $x $notch_y]
    set x [expr {$x + 1.0}]
}

# AHB from the south end of the west edge, then the test pins, evenly
# spread over the edge.
set west_pins {}
foreach pattern {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready
                 hrdata* hreadyout hresp test_mode scan_en scan_in* scan_out*} {
    foreach port [get_ports $pattern] {
        lappend west_pins [get_name $port]
    }
}
set low   [expr {$margin + 2.0}]
set pitch [expr {($die_height - 2 * $low) / [llength $west_pins]}]
set y $low
foreach name $west_pins {
    place_pin -pin_name $name -layer M4 -pin_size [list 0.240 0.024] -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

save_stage
