# ============================================================================
# scripts_gray_far_flop.tcl  Bad input: one Gray synchroniser flop moved away
# ============================================================================

read_db $::env(STRG_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# The first stage of write pointer bit 0 goes to the die corner farthest
# from its launch flop, which stretches that bit alone.
foreach inst [$block getInsts] {
    if {[regexp {u_sync_wr_gray\.meta_q\\?\[0\\?\]} [$inst getName]]} {
        lassign [$inst getLocation] x y
        set far_x [expr {$x < [$die xCenter] ? [$die xMax] - 2000 : [$die xMin] + 2000}]
        set far_y [expr {$y < [$die yCenter] ? [$die yMax] - 2000 : [$die yMin] + 2000}]
        $inst setLocation $far_x $far_y
        puts "moved [$inst getName] to $far_x $far_y"
    }
}

write_db $::env(STRG_BAD_DB)
write_verilog $::env(STRG_BAD_NETLIST)
