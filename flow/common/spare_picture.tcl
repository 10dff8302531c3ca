# Picture of the spare islands

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Mark every spare and tie of the islands
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare[0-9]+)_} [$inst getName] -> island]} continue
    gui::highlight_inst [$inst getName] 0
    dict set islands $island 1
}
puts "Picture: [dict size $islands] islands"

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set die [$block getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
save_image -area $area -width $width $::env(PICTURE_PNG)
puts "Picture: wrote $::env(PICTURE_PNG)"
