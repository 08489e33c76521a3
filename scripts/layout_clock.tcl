# ============================================================================
# layout_clock.tcl  Highlighted clock nets of one level
# ============================================================================

# An error in a GUI session leaves the window open until the time-out, and
# exit returns 0 there. So every error ends the session at once, and the
# picture is missing for the next step to find.
if {[catch {
    read_db $::env(STRG_DB)
    set block [ord::get_db_block]
    gui::fit

    # Highlights alone, the placement is drawn beneath them later
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Misc/*" visible false

    # Clock nets, one highlight group for each clock port in STRG_CLOCKS
    set groups [dict create]
    foreach port $::env(STRG_CLOCKS) {
        dict set groups $port [dict size $groups]
    }
    set count 0
    set listing [open $::env(STRG_CLOCK_NETS)]
    while {[gets $listing line] >= 0} {
        # Names keep their escaped brackets, so the line is not read as a list.
        set port [string range $line 0 [expr {[string first " " $line] - 1}]]
        set name [string range $line [expr {[string first " " $line] + 1}] end]
        if {![dict exists $groups $port]} {
            continue
        }
        if {[$block findNet $name] eq "NULL"} {
            error "clock net $name is not in [$block getName]"
        }
        gui::highlight_net $name [dict get $groups $port]
        incr count
    }
    close $listing
    if {$count == 0} {
        error "no clock net of $::env(STRG_CLOCKS) listed in $::env(STRG_CLOCK_NETS)"
    }

    set die [$block getDieArea]
    set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                   [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set long_edge [expr {max([$die dx], [$die dy])}]
    set resolution [expr {[ord::dbu_to_microns $long_edge] / $::env(STRG_SIZE)}]
    save_image -area $area -resolution $resolution $::env(STRG_PICTURE)
    puts "Written $::env(STRG_PICTURE) with $count clock nets"
} message]} {
    puts stderr "Error: $message"
    file delete -force $::env(STRG_PICTURE)
}
exit
