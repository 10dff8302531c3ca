# Layout picture

read_db $::env(PICTURE_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Show the whole die without the grid, 800 pixels wide unless
# PICTURE_WIDTH says otherwise. The image is only written when its area is
# given.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
save_image -area $area -width $width $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG)"
