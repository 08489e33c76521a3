# ============================================================================
# layout_picture.tcl  Small placement picture of one level
# ============================================================================

read_db $::env(STRG_DB)
puts "Picture of [[ord::get_db_block] getName]"
gui::fit

# Cells, macros and pins, without wires or supply straps
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [format %.2f [expr {[ord::dbu_to_microns [$die dx]] / 400.0}]]
save_image -area $area -resolution $resolution $::env(STRG_PICTURE)
puts "Written $::env(STRG_PICTURE)"
exit
