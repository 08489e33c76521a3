# ============================================================================
# scan_lengths.tcl  Scan chain order and polarity from a database
# ============================================================================

set max_length 600
set database   $::env(STRG_DB)
set output     $::env(STRG_CHAINS)

if {[catch {read_db $database} message]} {
    puts "FAIL  cannot read $database: $message"
    exit 1
}
set block [ord::get_db_block]
set level [$block getName]

# A lane chain inside the top is taken from the lane's own trace, which
# gives each chain as one letter a flop (H rising, L falling) and the
# count of inverters on its path.
set lane_chains {}
if {$level eq "strg_top"} {
    set handle [open $::env(STRG_LANE_CHAINS)]
    while {[gets $handle line] >= 0} {
        lassign $line chain edges inverters
        dict set lane_chains $chain [list $edges $inverters]
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Next element of a chain
# ----------------------------------------------------------------------------
# From a net, buffers and inverters are followed to exactly one scan input,
# lane scan port or scan output port. Anything else a net drives is
# functional fanout.
proc next_stop {net port} {
    set stops {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend stops [list port $bterm $inverted]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend stops [list flop $inst $inverted]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend stops [list lane $term $inverted]
            } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                    }
                }
            }
        }
    }
    return $stops
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set faults  0
set handle  [open $output w]
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} {
        continue
    }
    set port      "scan_out\[$chain\]"
    set net       [[$block findBTerm $bterm] getNet]
    set edges     ""
    set inverters 0
    set ended     0
    while {$net ne "NULL" && [string length $edges] <= 4 * $max_length} {
        set stops [next_stop $net $port]
        if {[llength $stops] != 1} {
            puts "FAIL  chain $chain reaches [llength $stops] scan inputs after [string length $edges] flops"
            break
        }
        lassign [lindex $stops 0] kind object inverted
        incr inverters $inverted
        if {$kind eq "port"} {
            set ended 1
            break
        } elseif {$kind eq "flop"} {
            append edges [expr {[string match SDFL* [[$object getMaster] getName]] ? "L" : "H"}]
            set net [[$object findITerm QN] getNet]
        } else {
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> lane_chain
            lassign [dict get $lane_chains $lane_chain] lane_edges lane_inverters
            append edges $lane_edges
            incr inverters $lane_inverters
            set net [[[$object getInst] findITerm "scan_out\[$lane_chain\]"] getNet]
        }
    }
    set length [string length $edges]

    # write_verilog merges a net that keeps the port's name with the port,
    # which gives the netlist a second driver on the scan output.
    set named [$block findNet $port]
    if {$named ne "NULL" && $named ne [[$block findBTerm $port] getNet]} {
        incr faults
        puts "FAIL  chain $chain: net $port is not the port's net and drives it in the netlist"
    }
    if {!$ended} {
        incr faults
        puts "FAIL  chain $chain does not reach $port"
        continue
    }
    if {$length > $max_length} {
        incr faults
        puts "FAIL  chain $chain has $length flops, over $max_length"
    }
    puts $handle [list $chain $edges $inverters]
    puts [format "chain %3d  %3d flops  %3d falling  %d inverters" \
        $chain $length [regexp -all L $edges] $inverters]
}
close $handle

# ----------------------------------------------------------------------------
# Shift delay of each chain
# ----------------------------------------------------------------------------
# The bench changes scan_in just after a rising edge and samples scan_out
# just before the next one. A falling-edge flop takes its bit half a cycle
# after the flop ahead of it, so the falling flops at the head of a chain
# save one cycle. Every flop inverts (QN only). Each line of the bench's
# file holds twice the delay plus the inversion.
set handle [open $output]
set bench  [open $output.hex w]
while {[gets $handle line] >= 0} {
    lassign $line chain edges inverters
    set time 0.0
    foreach edge [split $edges ""] {
        if {$edge eq "H"} {
            set time [expr {floor($time) + 1.0}]
        } else {
            set time [expr {floor($time + 0.5) + 0.5}]
        }
    }
    set delay    [expr {int(floor($time))}]
    set inverted [expr {([string length $edges] + $inverters) % 2}]
    puts $bench [format %03x [expr {2 * $delay + $inverted}]]
}
close $bench
close $handle

# Lane flops are counted by the lane's own trace.
set own_chained 0
set handle [open $output]
while {[gets $handle line] >= 0} {
    lassign $line chain edges
    if {$level eq "strg_top" && $chain < 96} {
        continue
    }
    incr own_chained [string length $edges]
}
close $handle
if {$own_chained != $scan_flops} {
    incr faults
    puts "FAIL  $own_chained flops on chains, $scan_flops scan flops in $level"
}

if {$faults} {
    puts "FAIL  $faults chain faults in $level"
    exit 1
}
puts "PASS  $level chains traced, all $scan_flops scan flops chained"
