# ============================================================================
# eco.tcl  Repair of the routed top on its extraction
# ============================================================================
# Clock nets stay as routed, so that hold is repaired against extracted
# clocks and only the new buffers' nets are estimated. The constraints are
# read after the SPEF, because the port budgets take the mean clock
# arrival when they are read, and sign-off takes it on routed clocks.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1

set block [ord::get_db_block]
source $root/flow/strg_top/eco_procs.tcl

set spef $::env(STRG_SPEF)
if {![file exists $spef]} {
    error "no extraction of the routed top at $spef"
}

# ----------------------------------------------------------------------------
# 1. Routed database
# ----------------------------------------------------------------------------
# New nets keep a placement estimate, every other net its extraction.
set pins_before [net_pins]
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints
report_fix "routed database"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -violators

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# 2. Clock balance
# ----------------------------------------------------------------------------
# The constraints are read again, because the port budgets follow the mean
# register arrival.
shorten_lane_trunk 600.0 15.0
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
redrive_late_leaves 15.0
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
balance_clock_sinks clock_balance 75.0 $spef
read_constraints
report_fix "after clock balance"

# ----------------------------------------------------------------------------
# 3. Repair
# ----------------------------------------------------------------------------
repair_design {*}$repair_margins
report_fix "after electrical repair"

# Repair judges a net by its estimate, and left one routed wire from a
# BUFx16f 113 um long with 324 ps of slew at its far sink. A pin still
# over 300 ps on its routed wire gets a BUFx12f half way along it.
insert_slew_repeaters slew_repeater
global_connect
check_repeater_drivers slew_repeater_*

# The repeaters are legalized with every other cell held, since a midpoint
# can fall inside a lane.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_repeater_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
report_fix "after slew repeaters"
# Setup repair with buffering stopped with GRT-0703 in its first pass
# while the global router followed the stage's changes, so setup is
# repaired here by sizing and threshold swaps alone, which keep every net.
repair_timing -setup -setup_margin 5 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
report_fix "after setup repair by sizing"
# After the tree over 5,000 endpoints miss hold at FF, the SRAM write
# data by up to 167 ps, which is more than a 2% buffer budget can cover.
# With BUFx2 alone, run 48's stage put in 12,455 hold buffers for 2,879
# endpoints after the balance, and its global route then overflowed. The
# library's RVT hold delay cells, which the flow's exclusions bar, are
# freed for this repair alone (see hold_repair_with_delay_cells).
hold_repair_with_delay_cells {-hold_margin 10 -max_buffer_percent 10}
report_fix "after hold repair, changed nets estimated"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Repair estimates every net whose driver it resizes, and on two reset
# nets of run 41 the placement estimate read 19% and 25% less wire
# capacitance than the extraction. Run 41's stage read -25.04 ps on those
# estimates (the reset path into gen_port[7] +16.49 ps, -71.2 ps before
# it), and its routed top -97.74 ps on that path. Read again, the
# extraction restores each net whose wires stay, which gives a truer
# figure for the route to come; the nets that the stage splits or adds
# keep a partial or estimated load.
read_spef -corner slow $spef
read_spef -corner fast $spef
report_fix "extraction read again for nets whose wires stay"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# 4. Legalization, global route and wires of the changed nets
# ----------------------------------------------------------------------------
# The stage follows no change in the global router. Run 46's closing
# incremental route, on about 14,500 new cells in a session that had not
# routed the top itself, had not ended after 42 minutes on one thread,
# where the top's whole global route takes about 8 minutes. The next stage
# takes up every wire and routes from the guides, so every net is routed
# globally again here.
legalize_and_release $cells_before $pins_before $build/eco_nets.txt $build/logs/congestion_eco.rpt full

report_design_area
save_stage
