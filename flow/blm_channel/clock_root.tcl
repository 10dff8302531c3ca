# Root clock gate placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Put the root clock gate in the first row above its clock pin. This runs
# after the macro placer, which stops on a fixed cell.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
if {[llength $gates] != 1} {
    error "Clock root: expected one root clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set first_row {}
foreach row [$block getRows] {
    if {$first_row eq "" || [[$row getBBox] yMin] < [[$first_row getBBox] yMin]} {
        set first_row $row
    }
}
set site_width [[$first_row getSite] getWidth]
set row_box [$first_row getBBox]
set gate_x [expr {[$row_box xMin] + ($clock_x - [$row_box xMin]) / $site_width * $site_width}]
$gate setOrient [$first_row getOrient]
$gate setLocation $gate_x [$row_box yMin]
$gate setPlacementStatus FIRM
puts "Clock root: root clock gate [$gate getName] at [format %.2f [expr {$gate_x / $dbu}]] um"
