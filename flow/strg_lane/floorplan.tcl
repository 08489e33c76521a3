# ============================================================================
# floorplan.tcl  Lane die, rows, pins and taps
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage
read_constraints

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
# The die is the outline frozen with the RTL, 84.186 x 130.41 um: 1,519
# sites by 475 rows inside a 1.08 um ring (four rows) for pins and endcaps.
# The stage stops if the synthesized cells would fill more than 55% of the
# core.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}

set site_width 0.054
set row_height 0.270
set margin     [expr {4 * $row_height}]
set core_sites 1519
set core_rows  475
set die_width  [expr {$core_sites * $site_width + 2 * $margin}]
set die_height [expr {$core_rows * $row_height + 2 * $margin}]
set core_fill  [expr {$cell_area / ($core_sites * $site_width * $core_rows * $row_height)}]
if {$core_fill > 0.55} {
    error [format "%.1f um2 of cells fill %.1f%% of the frozen lane core" $cell_area [expr {100 * $core_fill}]]
}
puts [format "Lane die %.3f x %.3f um for %.1f um2 of cells" $die_width $die_height $cell_area]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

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
# Pins
# ----------------------------------------------------------------------------
# The samples and the lane clock come from the PHY below, and the read side
# faces the top's band above. Each clock sits at the middle of its edge.
set pin_size {0.024 0.240}
place_pin -pin_name lane_clk -layer M5 -location [list [expr {$die_width / 2}] 0] \
    -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size $pin_size -force_to_die_boundary

set south_pins {}
foreach port [get_ports {lane_sample* lane_rst_n}] {
    lappend south_pins [get_name $port]
}
set north_pins {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $south_pins && $name ni {lane_clk core_clk}} {
        lappend north_pins $name
    }
}

# Keep the clock pins clear of the buses by 2 um on either side.
set middle [expr {$die_width / 2}]
set clear  2.0
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144 \
    -exclude bottom:[expr {$middle - $clear}]-[expr {$middle + $clear}] \
    -exclude top:[expr {$middle - $clear}]-[expr {$middle + $clear}] \
    -exclude left:* -exclude right:*

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

save_stage
