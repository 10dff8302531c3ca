# TopMetal2 wide-line spacing

# Measure the kit's TM2.bR on the grid: where a TopMetal2 line is wider
# than 5 um and runs beside another for over 50 um, the two must stand at
# least 5 um apart.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(SPACING_STAGE)] ? $::env(SPACING_STAGE) : "2_floorplan"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set space [expr {5.0 * $dbu}]

# Collect every TopMetal2 box of the supply nets
set boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
puts "TM2.bR: [llength $boxes] TopMetal2 boxes on $stage"

# Compare each pair that faces across x or y
set worst ""
set violations 0
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {max($a_width, $b_width) <= $wide} {
            continue
        }
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_x > $run && $overlap_y < 0} {
            set gap [expr {-$overlap_y}]
        } elseif {$overlap_y > $run && $overlap_x < 0} {
            set gap [expr {-$overlap_x}]
        } else {
            continue
        }
        if {$worst eq "" || $gap < $worst} {
            set worst $gap
        }
        if {$gap < $space} {
            incr violations
            puts [format "TM2.bR: %.2f um between (%.2f %.2f) and (%.2f %.2f)" [expr {$gap / $dbu}] \
                [expr {$ax0 / $dbu}] [expr {$ay0 / $dbu}] [expr {$bx0 / $dbu}] [expr {$by0 / $dbu}]]
        }
    }
}
if {$worst ne ""} {
    puts [format "TM2.bR: closest wide lines %.2f um apart" [expr {$worst / $dbu}]]
}
if {$violations > 0} {
    error "TM2.bR: $violations pairs closer than 5 um"
}
puts "TM2.bR: clean"
