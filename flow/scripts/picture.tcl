# PICTURE_DB names the stage, 4_2_placed by default; with ROUTES=1 the signal
# routes are drawn too.
set stage [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "4_2_placed"}]
read_db $::env(RESULT_DIR)/$stage.odb

# placement view without the grid
gui::set_display_controls "*" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Heat Maps/*" visible false
if { ![info exists ::env(ROUTES)] || !$::env(ROUTES) } {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1000 $::env(PICTURE)
if { ![file exists $::env(PICTURE)] } {
  utl::error FLW 40 "no picture written"
}
