# ============================================================================
# threshold_swaps.tcl  Threshold swaps keep every cell's layout
# ============================================================================

set root $::env(STRG_ROOT)
set procs [expr {[info exists ::env(STRG_ECO_PROCS)] ? $::env(STRG_ECO_PROCS) \
    : "$root/flow/strg_top/eco_procs.tcl"}]
source $root/flow/common/open_post.tcl
source $procs

# Libraries and netlist
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $root/tests/cases/threshold_swaps.v
link_design threshold_swaps
set_dont_use $dont_use

# Placement
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {1.08 1.08 9.72 9.72} \
    -site asap7sc7p5t
set block [ord::get_db_block]
set x 1.296
foreach name {launch delay drive invert capture} {
    set inst [$block findInst $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 1.08]
    $inst setPlacementStatus PLACED
    set x [expr {$x + 1.512}]
}
source $platform/setRC.tcl
create_clock -name clk -period 120 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
estimate_parasitics -placement

# Swaps
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set slack_before [sta::worst_slack_cmd max]
threshold_swap_pass
set slack_after [sta::worst_slack_cmd max]

# Results
set failures 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    puts "$name: $old -> $new"
    if {$old eq $new} {
        continue
    }
    incr swapped
    regsub {_(L|R|SL)$} $old {} old_layout
    regsub {_(L|R|SL)$} $new {} new_layout
    if {$old_layout ne $new_layout} {
        puts "FAIL $name changed layout from $old to $new"
        incr failures
    }
}
if {[[$block findInst delay] getMaster] ne [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]} {
    puts "FAIL the hold delay cell was swapped"
    incr failures
}
if {$swapped == 0} {
    puts "FAIL no cell was swapped"
    incr failures
}
if {$slack_after <= $slack_before} {
    puts "FAIL the swaps gained no setup slack"
    incr failures
}
puts [format "worst setup slack %.1f ps before the swaps, %.1f ps after" \
    [expr {$slack_before * 1e12}] [expr {$slack_after * 1e12}]]
puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
