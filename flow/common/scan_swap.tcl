# ============================================================================
# scan_swap.tcl  Functional flops to ASAP7 scan flops
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# DFFHQN and DFFLQN hold QN = !D like SDFH and SDFL, so the swap keeps the
# polarity and needs no inverter. scan_replace crashes on this kit, so the
# masters are swapped here.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
           DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Synchroniser first stages stay plain flops and off the chains, because a
# chain through them would put a shift path into the crossing.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(L|R|SL)$} $master_name -> function vt]} {
        continue
    }
    if {[string match *meta_q* $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster "[dict get $twins $function]_ASAP7_75t_$vt"]
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set pins [[$term getMTerm] getName] [$term getNet]
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchroniser first stages kept"

# First chains in netlist order, so that no scan pin is left open
source $::env(STRG_ROOT)/flow/common/scan_chains.tcl

global_connect
save_stage
