# ============================================================================
# cts.tcl  Top register tree and designed macro trunks
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port gets a buffer of its own before the tree, so that the routed top
# needs no port ECO. The placement stage joined each lane port straight to
# its lane pin and kept the net from repair. Such a port gets one buffer in
# the rows under the lanes, at its own x, and both nets stay kept, so a scan
# net runs as one wire from the buffer to the lane's north edge. A net that
# keeps a port's name without its pin would be matched to the RTL's port by
# the equivalence check, so such nets are renamed.
proc macro_only {net} {
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
        return 0
    }
    foreach term [$net getITerms] {
        if {![[[$term getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

set port_row_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.5}]
set by_hand 0
set pin_buffers 0
set channel_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![macro_only $net]} {
        continue
    }
    set cell [expr {[string match lane*_clk [$bterm getName]] ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $port_row_y] \
        -buffer_name port_buffer_$by_hand -net_name port_buffer_${by_hand}_net
    set buffer ""
    foreach term [[$bterm getNet] getITerms] {
        if {![[[$term getInst] getMaster] isBlock]} {
            set buffer [$term getInst]
        }
    }
    if {$buffer eq ""} {
        error "no buffer found on port [$bterm getName]"
    }
    foreach term [$buffer getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            [$term getNet] setDoNotTouch 1
        }
    }
    incr by_hand

    # A scan port's wire runs up the channel to the lane's north edge. A
    # buffer beside the lane pin drives it, so that the lane's scan output
    # does not carry the wire (run 50: -64.3 ps output setup at scan_out[37])
    # and a lane scan input is not reached at the end of it (run 51: 331.8
    # ps slew at a lane scan_in pin).
    if {![string match scan_* [$bterm getName]]} {
        continue
    }
    set lane_pins {}
    foreach term [$buffer getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                lappend lane_pins $other
            }
        }
    }
    if {[llength $lane_pins] != 1 || [llength [[[lindex $lane_pins 0] getNet] getITerms]] != 2} {
        error "port [$bterm getName] has no single lane pin beside its buffer"
    }
    set lane_pin [lindex $lane_pins 0]
    set lane_net [$lane_pin getNet]
    set box [$lane_pin getBBox]
    $lane_net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$lane_net getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
        -buffer_name lane_pin_buffer_$pin_buffers -net_name lane_pin_buffer_${pin_buffers}_net
    foreach term [[$lane_pin getNet] getITerms] {
        if {![[[$term getInst] getMaster] isBlock]} {
            set pin_buffer [$term getInst]
        }
    }
    foreach term [$pin_buffer getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            [$term getNet] setDoNotTouch 1
        }
    }
    incr pin_buffers

    # The channel wire, along the lane's north edge and down the channel to
    # the port row, is up to 215 um long, and run 53 read 147 ps and 441 ps
    # of slew on one at global route. A repeater halves it.
    set channel_net ""
    foreach term [$pin_buffer getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ne [$lane_pin getNet]} {
            set channel_net $net
        }
    }
    set pin_box  [$pin_buffer getBBox]
    set port_box [$buffer getBBox]
    set pin_x  [expr {[$pin_box xMin] / double($dbu)}]
    set pin_y  [expr {[$pin_box yMin] / double($dbu)}]
    set port_x [expr {[$port_box xMin] / double($dbu)}]
    set port_y [expr {[$port_box yMin] / double($dbu)}]
    set across [expr {abs($pin_x - $port_x)}]
    set half   [expr {($across + $pin_y - $port_y) / 2.0}]
    if {$across >= $half} {
        set mid_x [expr {$pin_x + ($port_x > $pin_x ? $half : -$half)}]
        set mid_y $pin_y
    } else {
        set mid_x $port_x
        set mid_y [expr {$pin_y - ($half - $across)}]
    }
    $channel_net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$channel_net getName]] \
        -location [list $mid_x $mid_y] \
        -buffer_name channel_buffer_$channel_buffers -net_name channel_buffer_${channel_buffers}_net
    foreach term [$pin_buffer getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            [$term getNet] setDoNotTouch 1
        }
    }
    foreach term [$buffer getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            [$term getNet] setDoNotTouch 1
        }
    }
    incr channel_buffers
}
puts "$by_hand lane ports buffered under the lanes, $pin_buffers scan ports beside their lane pins and in their channels"

buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    if {[macro_only [$bterm getNet]]} {
        error "port [$bterm getName] still meets a macro pin with no buffer"
    }
}

foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[$bterm getName]_inside"
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder spread the lanes' core_clk pins over 120 ps and clocked
# the SRAMs late. Lanes and SRAMs get trunks of their own instead, built
# after the register tree and delayed at the root to the arrival they need.
set lane_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "strg_lane"} {
        set term [$inst findITerm core_clk]
        lappend lane_pins $term
    } elseif {$master eq "fakeram7_256x256"} {
        set term [$inst findITerm clk]
        lappend sram_pins $term
    } else {
        continue
    }
    $term disconnect
}
puts "[llength $lane_pins] lane and [llength $sram_pins] SRAM clock pins taken off the tree"
set port_net [[$block findBTerm core_clk] getNet]

# ----------------------------------------------------------------------------
# Tree plan
# ----------------------------------------------------------------------------
# The stock builder balanced the gated subtrees against the free registers
# only coarsely, and spread the top's registers over 151 ps. Each clock is
# built instead as a designed trunk from its port to one tap per region of
# a grid over the die, a leaf tree below each clock gate and below the free
# registers of each region, and delay padding ahead of every early leaf
# tree, so that every leaf tree reaches its registers at one latency.
set_wire_rc -clock -layer M5
repair_clock_inverters

set region_columns 8
set region_rows    4
set die            [$block getDieArea]
set region_width   [expr {[$die dx] / double($dbu) / $region_columns}]
set region_height  [expr {[$die dy] / double($dbu) / $region_rows}]
set trunk_segment  90.0

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc region_of {x y} {
    set column [expr {min($::region_columns - 1, max(0, int($x / $::region_width)))}]
    set row    [expr {min($::region_rows - 1, max(0, int($y / $::region_height)))}]
    return ${column}_$row
}

# Database names carry escaped brackets.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# A line of evenly spaced BUFx12f repeaters from (x, y) towards a child
# node, which drives the child; it returns the line's input and location.
proc repeat_line {name child stages x y} {
    lassign $child term child_x child_y
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set bx [expr {$x + ($child_x - $x) * $fraction}]
        set by [expr {$y + ($child_y - $y) * $fraction}]
        set buffer [new_buffer ${name}_$stage BUFx12f_ASAP7_75t_L $bx $by]
        set net [new_net ${name}_${stage}_net]
        [$buffer findITerm Y] connect $net
        $term connect $net
        set term [$buffer findITerm A]
    }
    return $term
}

proc segment_stages {x y child} {
    lassign $child term child_x child_y
    set length [expr {abs($child_x - $x) + abs($child_y - $y)}]
    return [expr {max(0, int(ceil($length / $::trunk_segment)) - 1)}]
}

# A balanced binary trunk over the given nodes ({term x y}). Each split
# halves the nodes across their wider spread, a BUFx12f sits at the
# midpoint shifted by the given offset, and both branches of a split get
# the same number of repeaters, one for every 90 um of the longer one.
proc trunk_tree {name nodes dx dy} {
    if {[llength $nodes] == 1} {
        return [lindex $nodes 0]
    }
    set xs {}
    set ys {}
    foreach node $nodes {
        lappend xs [lindex $node 1]
        lappend ys [lindex $node 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set nodes [lsort -real -index $axis $nodes]
    set half  [expr {[llength $nodes] / 2}]
    set left  [trunk_tree ${name}_0 [lrange $nodes 0 [expr {$half - 1}]] $dx $dy]
    set right [trunk_tree ${name}_1 [lrange $nodes $half end] $dx $dy]
    lassign [centroid [list [lrange $left 1 2] [lrange $right 1 2]]] x y
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    set stages [expr {max([segment_stages $x $y $left], [segment_stages $x $y $right])}]
    set buffer [new_buffer ${name}_buf BUFx12f_ASAP7_75t_L $x $y]
    set net [new_net ${name}_net]
    [$buffer findITerm Y] connect $net
    [repeat_line ${name}_0_rep $left $stages $x $y] connect $net
    [repeat_line ${name}_1_rep $right $stages $x $y] connect $net
    return [list [$buffer findITerm A] $x $y]
}

# A launch buffer beside the clock port drives repeaters to the trunk's
# root. It returns the launch buffer.
proc feed_from_port {name port root} {
    lassign [pin_centre [$::block findBTerm $port]] x y
    set x [expr {$x < [$::die dx] / 2.0 / $::dbu ? $x + 3.0 : $x - 3.0}]
    set launch [new_buffer ${name}_launch BUFx16f_ASAP7_75t_L $x $y]
    set net [new_net ${name}_launch_net]
    [$launch findITerm Y] connect $net
    [repeat_line ${name}_feed $root [segment_stages $x $y $root] $x $y] connect $net
    return $launch
}

# Every sink of a port's clock net becomes part of a leaf tree: a clock
# gate is moved to the centre of the registers that it drives and keeps
# its own net, and the free registers of each region get a net of their
# own behind a BUFx12f at their centre. It returns the leaf units as
# {name input output_net}.
proc plan_clock {prefix port} {
    set root_net [[$::block findBTerm $port] getNet]
    set gates {}
    set free [dict create]
    foreach term [$root_net getITerms] {
        set inst [$term getInst]
        if {[is_gate $inst]} {
            lappend gates $inst
        } elseif {![regexp {DFF|^SDF} [[$inst getMaster] getName]]} {
            error "$port drives [plain [$inst getName]], neither a register nor a clock gate"
        } else {
            lassign [pin_centre $term] x y
            dict lappend free [region_of $x $y] [list $term $x $y]
        }
    }

    set units {}
    set moved 0.0
    foreach gate $gates {
        set points {}
        set output [[$gate findITerm GCLK] getNet]
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                lappend points [pin_centre $term]
            }
        }
        lassign [pin_centre [$gate findITerm CLK]] old_x old_y
        if {[llength $points]} {
            lassign [centroid $points] x y
            set box [$gate getBBox]
            $gate setLocation [expr {round($x * $::dbu - [$box getDX] / 2.0)}] [expr {round($y * $::dbu - [$box getDY] / 2.0)}]
            set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
        }
        [$gate findITerm CLK] disconnect
        lappend units [list [$gate getName] [$gate findITerm CLK] $output]
    }
    puts [format "%s: %d clock gates moved to their registers, at most %.0f um" $prefix [llength $gates] $moved]

    dict for {region sinks} $free {
        set points {}
        foreach sink $sinks {
            lappend points [lrange $sink 1 2]
        }
        lassign [centroid $points] x y
        set buffer [new_buffer ${prefix}_free_$region BUFx12f_ASAP7_75t_L $x $y]
        set net [new_net ${prefix}_free_${region}_net]
        [$buffer findITerm Y] connect $net
        foreach sink $sinks {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $net
        }
        lappend units [list [$buffer getName] [$buffer findITerm A] $net]
    }
    puts "$prefix: [dict size $free] regions of free registers"

    puts "$prefix: [llength $units] leaf trees"
    return $units
}

# A trunk from the clock port to every tap, made of lines of BUFx12f
# repeaters, one for every 90 um. The farthest tap is reached first by a
# straight line, and every other tap, farthest first, branches from the
# launch buffer or the repeater that gives it the shortest way, the one
# furthest along when several do within 5%. Every tap is then reached
# about as directly as a line of its own would reach it. It returns the
# taps as {name input output_pins}.
proc plan_trunk {prefix port units} {
    set root_net [[$::block findBTerm $port] getNet]
    set groups [dict create]
    foreach unit $units {
        lassign [pin_centre [lindex $unit 1]] x y
        dict lappend groups [region_of $x $y] [list [lindex $unit 1] $x $y]
    }
    set nodes {}
    set taps {}
    dict for {region inputs} $groups {
        set points {}
        foreach input $inputs {
            lappend points [lrange $input 1 2]
        }
        lassign [centroid $points] x y
        set tap [new_buffer ${prefix}_tap_$region BUFx16f_ASAP7_75t_L $x $y]
        set net [new_net ${prefix}_tap_${region}_net]
        [$tap findITerm Y] connect $net
        foreach input $inputs {
            [lindex $input 0] connect $net
        }
        lappend nodes [list [$tap findITerm A] $x $y]
        lappend taps [list [$tap getName] [$tap findITerm A] [list [$tap findITerm Y]]]
    }

    lassign [pin_centre [$::block findBTerm $port]] x y
    set x [expr {$x < [$::die dx] / 2.0 / $::dbu ? $x + 3.0 : $x - 3.0}]
    set launch [new_buffer ${prefix}_trunk_launch BUFx16f_ASAP7_75t_L $x $y]
    set net [new_net ${prefix}_trunk_launch_net]
    [$launch findITerm Y] connect $net
    [$launch findITerm A] connect $root_net
    set joined [list [list $net $x $y 0.0]]
    set by_distance {}
    foreach node $nodes {
        lassign $node term node_x node_y
        lappend by_distance [list [expr {abs($node_x - $x) + abs($node_y - $y)}] $node]
    }
    set index 0
    foreach entry [lsort -real -decreasing -index 0 $by_distance] {
        lassign $entry direct node
        lassign $node term node_x node_y
        set shortest 1e9
        foreach point $joined {
            lassign $point point_net point_x point_y point_path
            set shortest [expr {min($shortest, $point_path + abs($node_x - $point_x) + abs($node_y - $point_y))}]
        }
        set best ""
        foreach point $joined {
            lassign $point point_net point_x point_y point_path
            set path [expr {$point_path + abs($node_x - $point_x) + abs($node_y - $point_y)}]
            if {$path <= 1.05 * $shortest && ($best eq "" || $point_path > [lindex $best 3])} {
                set best $point
            }
        }
        lassign $best point_net origin_x origin_y point_path
        set distance [expr {abs($node_x - $origin_x) + abs($node_y - $origin_y)}]
        set stages [segment_stages $origin_x $origin_y $node]
        set term [lindex $node 0]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / ($stages + 1)}]
            set bx [expr {$origin_x + ($node_x - $origin_x) * $fraction}]
            set by [expr {$origin_y + ($node_y - $origin_y) * $fraction}]
            set buffer [new_buffer ${prefix}_trunk_${index}_$stage BUFx12f_ASAP7_75t_L $bx $by]
            set net [new_net ${prefix}_trunk_${index}_${stage}_net]
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $point_net
            set point_net $net
            set point_path [expr {$point_path + $distance / ($stages + 1)}]
            lappend joined [list $net $bx $by $point_path]
        }
        $term connect $point_net
        puts [format "  %s by %d repeaters, %.0f um from the port, %.0f um directly" \
            [plain [[$term getInst] getName]] $stages [expr {$point_path + $distance / ($stages + 1)}] $direct]
        incr index
    }
    if {[llength [$root_net getITerms]] != 1} {
        error "$port still drives [llength [$root_net getITerms]] pins besides its trunk"
    }
    puts "$prefix: trunk to [llength $taps] taps"
    return $taps
}

set core_units [plan_clock core_clk core_clk]
set ahb_units  [plan_clock hclk hclk]
set core_taps  [plan_trunk core_clk core_clk $core_units]
set ahb_taps   [plan_trunk hclk hclk $ahb_units]

# The legalizer places the moved gates before the leaf trees are built.
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Only the listed nets get a tree, so the trunks and taps stay as placed.
set leaf_nets {}
foreach unit [concat $core_units $ahb_units] {
    lappend leaf_nets [[lindex $unit 2] getName]
}
clock_tree_synthesis -clk_nets [join $leaf_nets " "] \
    -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L

set ::clock_tree_built 1
read_constraints
set_timing_derate -early 1.0
set_timing_derate -late  1.0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Padding to a common latency
# ----------------------------------------------------------------------------
# Arrivals are planned without the on-chip variation derate, which the
# constraints bring back before repair.

proc sta_pin {term} {
    return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

# Register clock pins below a net, through the tree's buffers
proc registers_below {net} {
    set pins {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[registers_below $output]
            }
        } else {
            lappend pins $term
        }
    }
    return $pins
}

proc mean_arrival {terms} {
    set total 0.0
    foreach term $terms {
        set arrival [get_property [sta_pin $term] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [plain [[$term getInst] getName]]"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $terms]}]
}

# A delay stage is a BUFx2 ahead of an input. Each round adds the stages
# that an entry ({name input measured_terms target}) still lacks, counted
# at the delay that its own stages took before (or the mean stage delay
# so far), and the estimate is made again. The first round counts 25 ps a
# stage, more than a stage takes, so that no entry overshoots. Every count
# of a round is taken before its first insertion, since an insertion
# leaves the shared net unestimated until the round ends.
set pad_stage 25.0
set pad_count 0
proc delay_chain {prefix input stages} {
    lassign [pin_centre $input] x y
    set net [$input getNet]
    $input disconnect
    set head $input
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [new_buffer ${prefix}_pad_$::pad_count BUFx2_ASAP7_75t_L $x $y]
        set pad_net [new_net ${prefix}_pad_${::pad_count}_net]
        [$delay findITerm Y] connect $pad_net
        $head connect $pad_net
        set head [$delay findITerm A]
        incr ::pad_count
    }
    $head connect $net
}

proc pad_entries {prefix entries} {
    set added 0
    set stage_delay [dict create]
    set mean_delay $::pad_stage
    for {set round 0} {$round < 6} {incr round} {
        set before [dict create]
        foreach entry $entries {
            lassign $entry name input terms target
            set arrival [mean_arrival $terms]
            if {[dict exists $stage_delay $name]} {
                set stages [expr {int(floor(($target - $arrival) / [dict get $stage_delay $name] + 0.5))}]
            } elseif {$round > 0} {
                set stages [expr {int(floor(($target - $arrival) / $mean_delay + 0.5))}]
            } else {
                set stages [expr {int(floor(($target - $arrival) / $::pad_stage))}]
            }
            if {$stages >= 1} {
                dict set before $name [list $arrival $stages]
            }
        }
        foreach entry $entries {
            lassign $entry name input
            if {[dict exists $before $name]} {
                set stages [lindex [dict get $before $name] 1]
                delay_chain $prefix $input $stages
                incr added $stages
            }
        }
        estimate_parasitics -placement
        if {[dict size $before] == 0} {
            break
        }
        foreach entry $entries {
            lassign $entry name input terms
            if {[dict exists $before $name]} {
                lassign [dict get $before $name] arrival stages
                dict set stage_delay $name [expr {max(5.0, ([mean_arrival $terms] - $arrival) / $stages)}]
            }
        }
        set mean_delay 0.0
        foreach delay [dict values $stage_delay] {
            set mean_delay [expr {$mean_delay + $delay / [dict size $stage_delay]}]
        }
    }
    set worst 0.0
    foreach entry $entries {
        lassign $entry name input terms target
        set worst [expr {max($worst, abs([mean_arrival $terms] - $target))}]
    }
    puts [format "%s: %d delay stages, every entry within %.1f ps of its target" $prefix $added $worst]
}

# Register clock pins below each leaf tree's input, and the tap above it
proc leaf_entries {units taps} {
    set entries {}
    foreach unit $units {
        lassign $unit name input net
        set pins [registers_below $net]
        if {[llength $pins] == 0} {
            error "no registers below [plain $name]"
        }
        set tap ""
        foreach candidate $taps {
            if {[$input getNet] eq [[lindex $candidate 2 0] getNet]} {
                set tap [lindex $candidate 0]
            }
        }
        lappend entries [list $name $input $pins $tap]
    }
    return $entries
}

# ----------------------------------------------------------------------------
# Leaf tree repair
# ----------------------------------------------------------------------------
# Some leaf nets of the builder span 60 um, and their far registers saw
# 120 ps of clock slew. Such a net is parted in two by distance (two means,
# seeded with the sinks nearest and furthest from its driver), and the far
# group gets a BUFx12f at its centre. This is done once: a second round
# split the new nets again and strung up to six buffers in a row.
proc split_net {net name} {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } else {
            lappend sinks [list $term {*}[pin_centre $term]]
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
        return 0
    }
    lassign [pin_centre $driver] dx dy
    set by_distance {}
    foreach sink $sinks {
        lassign $sink term x y
        lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    set by_distance [lsort -real -index 0 $by_distance]
    set near [lrange [lindex $by_distance 0] 1 2]
    set far  [lrange [lindex $by_distance end] 1 2]
    for {set round 0} {$round < 10} {incr round} {
        set near_group {}
        set far_group {}
        foreach sink $sinks {
            lassign $sink term x y
            set to_near [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
            set to_far  [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
            if {$to_near <= $to_far} {
                lappend near_group [list $x $y]
            } else {
                lappend far_group [list $term $x $y]
            }
        }
        if {[llength $far_group] == 0} {
            return 0
        }
        set near [centroid $near_group]
        set points {}
        foreach sink $far_group {
            lappend points [lrange $sink 1 2]
        }
        set far [centroid $points]
    }
    set buffer [new_buffer $name BUFx12f_ASAP7_75t_L {*}$far]
    set out [new_net ${name}_net]
    [$buffer findITerm Y] connect $out
    foreach sink $far_group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $out
    }
    # The far group is fed from the net that feeds the leaf driver, so
    # that it hangs beside the leaf rather than behind it: fed from the
    # leaf net, a far group 91 um off ran 57 ps after its leaf.
    set feed $net
    set driver_inst [$driver getInst]
    set driver_in [$driver_inst findITerm A]
    if {$driver_in ne "" && [string match BUF* [[$driver_inst getMaster] getName]]} {
        set upstream [$driver_in getNet]
        if {$upstream ne ""} {
            set feed $upstream
        }
    }
    [$buffer findITerm A] connect $feed
    return 1
}

set split_slew 45.0
set splits 0
set nets [dict create]
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $split_slew} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set nets [$net getName] $net
    }
}
foreach net [dict values $nets] {
    incr splits [split_net $net clock_split_$splits]
}
estimate_parasitics -placement
puts "$splits leaf nets split for register clock-pin slew over $split_slew ps at SS"

# The builder also hangs a few registers on a branch above the leaves,
# up to 60 ps ahead of the rest of their leaf tree. A register more than
# 20 ps ahead of its tree's mean gets delay stages on its own pin, shared
# with the early registers of its net.
set early_limit 20.0
set early_pins 0
foreach entry [leaf_entries [concat $core_units $ahb_units] {}] {
    lassign $entry name input pins
    set mean [mean_arrival $pins]
    set groups [dict create]
    foreach term $pins {
        set early [expr {$mean - [mean_arrival [list $term]]}]
        if {$early > $early_limit} {
            set stages [expr {max(1, int(floor($early / 18.0 + 0.5)))}]
            dict lappend groups [list [[$term getNet] getName] $stages] $term
        }
    }
    dict for {key terms} $groups {
        lassign $key net_name stages
        set points {}
        foreach term $terms {
            lappend points [pin_centre $term]
        }
        lassign [centroid $points] x y
        set net [[lindex $terms 0] getNet]
        set head ""
        for {set stage 0} {$stage < $stages} {incr stage} {
            set delay [new_buffer clock_early_$::pad_count BUFx2_ASAP7_75t_L $x $y]
            set out [new_net clock_early_${::pad_count}_net]
            incr ::pad_count
            [$delay findITerm Y] connect $out
            if {$head eq ""} {
                foreach term $terms {
                    $term disconnect
                    $term connect $out
                }
            } else {
                $head connect $out
            }
            set head [$delay findITerm A]
        }
        $head connect $net
        incr early_pins [llength $terms]
    }
}
estimate_parasitics -placement
puts "$early_pins early register clock pins delayed"

# ----------------------------------------------------------------------------
# Common latency
# ----------------------------------------------------------------------------
# Every leaf tree's mean register arrival is brought to the latest one.
# A tap is first delayed by what the latest leaf tree below it lacks, so
# that the stages it shares are not repeated at each leaf tree.
foreach {prefix units taps} [list core_clk $core_units $core_taps hclk $ahb_units $ahb_taps] {
    set entries [leaf_entries $units $taps]
    set target 0.0
    set latest [dict create]
    foreach entry $entries {
        lassign $entry name input pins tap
        set arrival [mean_arrival $pins]
        set target [expr {max($target, $arrival)}]
        if {![dict exists $latest $tap] || $arrival > [dict get $latest $tap]} {
            dict set latest $tap $arrival
        }
    }
    set tap_entries {}
    foreach tap $taps {
        lassign $tap name input outputs
        if {[dict exists $latest $name]} {
            set lacking [expr {$target - [dict get $latest $name]}]
            lappend tap_entries [list $name $input $outputs [expr {[mean_arrival $outputs] + $lacking}]]
        }
    }
    puts [format "%s: leaf trees from %.1f ps, latest %.1f ps" $prefix \
        [tcl::mathfunc::min {*}[dict values $latest]] $target]
    pad_entries $prefix $tap_entries
    set unit_entries {}
    foreach entry $entries {
        lappend unit_entries [lreplace $entry 3 3 $target]
    }
    pad_entries $prefix $unit_entries
}

proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock CORE_CLK -edge_triggered] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no CORE_CLK register arrivals"
    }
    return [expr {$total / $count}]
}
set register_arrival [mean_register_arrival]
puts [format "CORE_CLK mean register arrival %.1f ps" $register_arrival]

# ----------------------------------------------------------------------------
# Lane and SRAM trunks
# ----------------------------------------------------------------------------
# A lane's registers follow its core_clk pin by the lane's own insertion,
# from its SS timing model, so the lane pins are set that much ahead of
# the top's registers, by the middle of the model's range. The SRAMs are
# clocked 55 ps ahead of the history write registers.
proc lane_insertion {kind} {
    set file [open $::build/../strg_lane/strg_lane.lib]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "the lane model is not in ps"
    }
    set pattern [string map [list KIND $kind] {pin\("core_clk"\).*?KIND_clock_tree_path.*?values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "no ${kind}_clock_tree_path on core_clk in the lane model"
    }
    return $value
}
set lane_insertion [expr {([lane_insertion min] + [lane_insertion max]) / 2.0}]
puts [format "Lane CORE_CLK insertion %.1f ps, middle of the model's range" $lane_insertion]

# The trunk's root is fed from the clock port by a launch buffer and
# repeaters. A delay line ahead of the launch buffer grows until the mean
# pin arrival reaches the target.
proc feed_trunk {name root pins target} {
    set launch [feed_from_port $name core_clk $root]
    set head [$launch findITerm A]
    $head connect $::port_net
    set port_x [expr {double([[$launch getBBox] xMin]) / $::dbu}]
    set port_y [expr {double([[$launch getBBox] yMin]) / $::dbu}]

    set stages 0
    while {1} {
        estimate_parasitics -placement
        set total 0.0
        foreach term $pins {
            set total [expr {$total + [get_property [sta_pin $term] arrival_max_rise]}]
        }
        set arrival [expr {$total / [llength $pins]}]
        set missing [expr {int(($target - $arrival) / 18.0)}]
        if {$arrival >= $target - 9.0 || $stages >= 40} {
            break
        }
        for {set stage 0} {$stage < max(1, $missing)} {incr stage} {
            set delay [new_buffer ${name}_delay$stages BUFx2_ASAP7_75t_L $port_x $port_y]
            set net [new_net ${name}_delay${stages}_net]
            $head disconnect
            $head connect $net
            [$delay findITerm Y] connect $net
            [$delay findITerm A] connect $::port_net
            set head [$delay findITerm A]
            incr stages
        }
    }
    puts [format "Trunk %s: %d delay buffers, mean pin arrival %.1f ps for %.1f ps" $name $stages $arrival $target]
}

set nodes {}
foreach term $lane_pins {
    lappend nodes [list $term {*}[pin_centre $term]]
}
feed_trunk lane_trunk [trunk_tree lane_trunk $nodes 0.0 3.0] $lane_pins [expr {$register_arrival - $lane_insertion}]

set nodes {}
foreach term $sram_pins {
    lappend nodes [list $term {*}[pin_centre $term]]
}
feed_trunk sram_trunk [trunk_tree sram_trunk $nodes -4.0 0.0] $sram_pins [expr {$register_arrival - 55.0}]

detailed_placement
foreach net [$block getNets] {
    if {[regexp {_(trunk|tap|pad)_} [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

read_constraints
estimate_parasitics -placement
puts [format "CORE_CLK mean register arrival %.1f ps after the trunks" [mean_register_arrival]]
foreach term [concat $lane_pins $sram_pins] {
    set inst [$term getInst]
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    puts [format "Clock pin %s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_corners

# ----------------------------------------------------------------------------
# Setup at SS, hold at FF
# ----------------------------------------------------------------------------
repair_design {*}$repair_margins
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners
report_check_types -max_slew -max_capacitance -violators

save_stage
