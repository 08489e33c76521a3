# ============================================================================
# scripts_scan_enable_open.tcl  Bad input: one scan flop without scan enable
# ============================================================================

read_db $::env(STRG_DB)
set block [ord::get_db_block]

# The hundredth scan flop loses its SE connection, so its chain shifts an
# unknown value from there on while the chain itself still traces.
set count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 100} {
        [$inst findITerm SE] disconnect
        puts "SE left open on [$inst getName]"
        break
    }
}

write_db $::env(STRG_BAD_DB)
write_verilog $::env(STRG_BAD_NETLIST)
