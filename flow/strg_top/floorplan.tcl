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
set port_rows    [expr {12 * $row_height}]
set lane_channel [expr {floor(12.0 / $site_width) * $site_width}]
set band_height  63.0
set sram_channel 12.0
set ahb_width    30.0

set die_width  [on_sites [expr {2 * $margin + 8 * $lane_width + 7 * $lane_channel}]]
set lane_y     [expr {$margin + $port_rows}]
set band_low   [on_rows [expr {$lane_y + $lane_height + $lane_channel}]]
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
# A row along the south edge in lane order, lane 0 at the west. The rows
# below the lanes hold the buffers of the lane ports, each straight under its
# pin. Tapcell cuts the 2 um next to a lane, so twelve rows leave four.
dict for {lane inst} $lanes {
    set x [expr {$margin + $lane * ($lane_width + $lane_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
}

# The channels between lanes take no cells. Logic placed there was wired
# straight across the next lane, where only M7 is free, and global routing
# overflowed in over 5,000 tiles of the lanes.
set lane_top [expr {$lane_y + $lane_height}]
for {set lane 0} {$lane < 7} {incr lane} {
    set x [expr {$margin + ($lane + 1) * $lane_width + $lane * $lane_channel}]
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($lane_y * $dbu)}] \
        [expr {round(($x + $lane_channel) * $dbu)}] [expr {round($lane_top * $dbu)}]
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
# Lane port registers
# ----------------------------------------------------------------------------
# Each lane's read register and its clock gate are set in rows just north of
# the lane and held there through global placement, which draws their logic
# after them. eb_valid and eb_pop then stay local, where the placer had
# pulled the registers to the band centre and given lane 7 a 720 um round
# trip in one cycle. A fence region made global placement diverge
# (GPL-0304), so the cells are fixed instead and freed before legalization.
set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
}
dict for {lane inst} $lanes {
    lassign [$inst getLocation] lane_x lane_y
    set x_low  [expr {[um $lane_x] + 1.0}]
    set x_high [expr {[um $lane_x] + $lane_width - 1.0}]
    set x $x_low
    set y [on_rows [expr {$lane_top + 1.0}]]
    set members 0
    foreach cell [$block getInsts] {
        if {![regexp {^gen_port\\?\[([0-7])\\?\]\.u_port\.} [$cell getName] -> owner] || $owner != $lane} {
            continue
        }
        set width [um [[$cell getMaster] getWidth]]
        if {$x + $width > $x_high} {
            set x $x_low
            set y [expr {$y + $row_height}]
        }
        set y_dbu [expr {round($y * $dbu)}]
        $cell setOrient [dict get $row_orient $y_dbu]
        $cell setLocation [expr {round([on_sites $x] * $dbu)}] $y_dbu
        $cell setPlacementStatus FIRM
        set x [expr {$x + $width + $site_width}]
        incr members
    }
    puts "Lane port $lane: $members cells held north of the lane"
    if {$members < 100} {
        error "lane port $lane has only $members named cells"
    }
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
# clock at the inner corner, near the centre of the L. A pin is centred on
# its location, so each is set half its length inside the edge. Centred on
# the edge, the trigger pins' vias stood partly outside the L.
place_pin -pin_name core_clk -layer M4 -pin_size [list 0.240 0.024] \
    -location [list [expr {$notch_x - 0.120}] [expr {$notch_y + 2.0}]]
place_pin -pin_name core_rst_n -layer M4 -pin_size [list 0.240 0.024] \
    -location [list [expr {$notch_x - 0.120}] [expr {$notch_y + 4.0}]]
set x [expr {$notch_x + 2.0}]
foreach port [get_ports trig_*] {
    place_pin -pin_name [get_name $port] -layer M5 -pin_size $pin_size \
        -location [list [on_sites $x] [expr {$notch_y - 0.120}]]
    set x [expr {$x + 1.0}]
}

# Each lane's scan ports sit on the south edge in the channel beside the
# lane, two lanes to a channel, because the scan ports have 30% of the core
# period in the functional mode too, and lane 7 lies 700 um from the west
# edge.
set scan_pitch 0.216
dict for {lane inst} $lanes {
    set channel [expr {$lane - $lane % 2}]
    set channel_x [expr {$margin + ($channel + 1) * $lane_width + $channel * $lane_channel}]
    set x [expr {$lane % 2 ? $channel_x + $lane_channel - 1.0 - 23 * $scan_pitch : $channel_x + 1.0}]
    for {set bit 0} {$bit < 12} {incr bit} {
        set chain [expr {12 * $lane + $bit}]
        foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
            place_pin -pin_name $port -layer M5 -pin_size $pin_size \
                -location [list [on_sites $x] 0] -force_to_die_boundary
            set x [expr {$x + $scan_pitch}]
        }
    }
}

# AHB from the west edge's first row above the lanes, then the test pins of
# the top's own chains, evenly spread up to the north corner. Beside lane 0
# a pin could reach the band only through the lane.
set west_pins {}
foreach pattern {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready
                 hrdata* hreadyout hresp test_mode scan_en} {
    foreach port [get_ports $pattern] {
        lappend west_pins [get_name $port]
    }
}
for {set chain 96} {$chain < 124} {incr chain} {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set low   [expr {$band_low + 2.0}]
set pitch [expr {($die_height - $margin - 2.0 - $low) / [llength $west_pins]}]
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

# Tapcell leaves the short row pieces in the channels next to a lane's corner
# without a tap, and fill there stood up to 187 um from one along its row.
# Rows without a tap are removed.
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {!$has_tap} {
        odb::dbRow_destroy $row
        incr untapped
    }
}
puts "$untapped rows without a tap removed"

save_stage
