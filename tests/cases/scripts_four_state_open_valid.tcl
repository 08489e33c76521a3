# ============================================================================
# scripts_four_state_open_valid.tcl  Bad input: eb_valid driver left open
# ============================================================================

read_db $::env(STRG_DB)
set block [ord::get_db_block]

# Every input of the cell that drives eb_valid is disconnected, so the
# output is unknown after reset.
set net [[$block findBTerm eb_valid] getNet]
foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
        set driver [$term getInst]
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                $pin disconnect
            }
        }
        puts "inputs left open on [$driver getName]"
    }
}

write_verilog $::env(STRG_BAD_NETLIST)
