# Macro placement of blm_top

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set site 0.48
set row 3.78

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set centre [expr {round([[$block getDieArea] xMax] / $dbu / 2 / $site) * $site}]

# Find the hard macros by their masters
set partitions {}
set pattern_tables {}
set histories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        blm_channel { lappend partitions [$inst getName] }
        RM_IHPSG13_1P_512x16_* { lappend pattern_tables $inst }
        RM_IHPSG13_1P_512x64_* { lappend histories $inst }
    }
}
if {[llength $partitions] != 4 || [llength $pattern_tables] != 1 || [llength $histories] != 1} {
    error "expected four partitions, one 512x16 and one 512x64"
}

proc place_instance {inst x y orientation} {
    puts [format "Placing %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Stand the partitions in a row along the north edge, pins facing south,
# spread over the core's width. The outline made that a whole number of
# sites, so each lands on the track grid.
set channel_master [[$block findInst [lindex $partitions 0]] getMaster]
set channel_width [expr {[$channel_master getWidth] / $dbu}]
set channel_height [expr {[$channel_master getHeight] / $dbu}]
set pitch [expr {floor(($core_x1 - $core_x0 - $channel_width) / 3 / $site + 0.5) * $site}]
set spine_top [expr {$core_y0 + floor(($core_y1 - $core_y0 - $channel_height) / $row) * $row}]
set x $core_x0
foreach name [lsort -dictionary $partitions] {
    place_instance [$block findInst $name] $x $spine_top R0
    set x [expr {$x + $pitch}]
}

# Set the pattern table on the south edge just west of the centre,
# mirrored so that its pins face north. The AXI pins lie west of it and
# the clocks east, so that little logic has to reach across it, since
# only Metal5 crosses the macro.
set pattern_table [lindex $pattern_tables 0]
set width [expr {[[$pattern_table getMaster] getWidth] / $dbu}]
set x [expr {$core_x0 + floor(($centre - 30 - $width - $core_x0) / $site) * $site}]
place_instance $pattern_table $x $core_y0 MX

# Keep the history in the south-east corner, under the readout
set history [lindex $histories 0]
set width [expr {[[$history getMaster] getWidth] / $dbu}]
set x [expr {$core_x0 + floor(($core_x1 - $width - $core_x0) / $site) * $site}]
place_instance $history $x $core_y0 MX
