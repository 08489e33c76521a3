# ============================================================================
# barred_sizing.tcl  Sizing on a routed top keeps every barred cell
# ============================================================================
# A register path through a hold delay cell misses setup. The third repair
# stage's sizing must speed it up without changing the delay cell, and the
# stage's check must stop on a barred instance that changed its cell.

set root $::env(STRG_ROOT)
set procs [expr {[info exists ::env(STRG_ECO_HOLD_PROCS)] ? $::env(STRG_ECO_HOLD_PROCS) \
    : "$root/flow/strg_top/eco_hold_procs.tcl"}]
source $root/flow/common/open_post.tcl
source $procs

# Libraries and netlist
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $root/tests/cases/barred_sizing.v
link_design barred_sizing
set_dont_use $dont_use

# Placement, spread so that each wire loads its driver
initialize_floorplan -die_area {0 0 43.2 10.8} -core_area {1.08 1.08 42.12 9.72} \
    -site asap7sc7p5t
set block [ord::get_db_block]
set x 1.296
foreach name {launch delay inv1 inv2 inv3 capture} {
    set inst [$block findInst $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 1.08]
    $inst setPlacementStatus PLACED
    set x [expr {$x + 7.56}]
}
source $platform/setRC.tcl
create_clock -name clk -period 120 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
estimate_parasitics -placement

# Sizing
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set barred [barred_instances]
set slack_before [sta::worst_slack_cmd max]
size_with_barred_held {-setup_margin 5}
set slack_after [sta::worst_slack_cmd max]

# Results
set failures 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        puts "$name: new $new"
        continue
    }
    set old [dict get $before $name]
    puts "$name: $old -> $new"
    if {$old ne $new} {
        incr resized
    }
}
if {![dict exists $barred delay] || [dict size $barred] != 1} {
    puts "FAIL barred instances found: [dict keys $barred], where only delay is barred"
    incr failures
}
if {[catch {check_barred_unchanged $barred} message]} {
    puts "FAIL $message"
    incr failures
}
if {$resized == 0} {
    puts "FAIL no cell was resized"
    incr failures
}
if {$slack_after <= $slack_before} {
    puts "FAIL sizing gained no setup slack"
    incr failures
}
puts [format "worst setup slack %.1f ps before sizing, %.1f ps after" \
    [expr {$slack_before * 1e12}] [expr {$slack_after * 1e12}]]

# The check itself: an instance of a barred cell swapped for another cell
# must stop it.
set delay [$block findInst delay]
$delay swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {![catch {check_barred_unchanged $barred} message]} {
    puts "FAIL check_barred_unchanged passed a swapped delay cell"
    incr failures
} else {
    puts "check_barred_unchanged on a swapped delay cell: $message"
}
puts [expr {$failures == 0 ? "PASS" : "FAIL"}]
