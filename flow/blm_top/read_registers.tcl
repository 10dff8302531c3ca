# SRAM read registers

# Place the register that takes each DOUT pin of a top SRAM in the rows
# right above the pin, and hold it there for the placer. The read path
# leaves a few hundred picoseconds for the wire, so a register that the
# placer pulls towards its fanout misses setup.
set block [ord::get_db_block]

foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
        continue
    }
    set sram_box [$sram getBBox]

    # Find the two rows above the pin edge
    set row_heights {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$sram_box yMax] && [$box xMax] > [$sram_box xMin] && [$box xMin] < [$sram_box xMax]} {
            lappend row_heights [$box yMin]
        }
    }
    set row_heights [lrange [lsort -integer -unique $row_heights] 0 1]
    if {[llength $row_heights] < 2} {
        error "no rows above [$sram getName]"
    }

    # Pair each DOUT pin with the one register that it drives
    set pairs {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks {}
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks $sink
            }
        }
        if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isSequential]} {
            puts "Read registers: [$net getName] does not drive one register alone, left to the placer"
            continue
        }
        set register [[lindex $sinks 0] getInst]
        set pin_box [$iterm getBBox]
        lappend pairs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
    }

    # Alternate the two rows, since a register is wider than the pin pitch
    set index 0
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair pin_x register
        set y [lindex $row_heights [expr {$index % 2}]]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x} {
                set site [[$row getSite] getWidth]
                set width [[$register getMaster] getWidth]
                set x [expr {[$box xMin] + round(($pin_x - $width / 2.0 - [$box xMin]) / $site) * $site}]
                $register setOrient [$row getOrient]
                $register setLocation $x $y
                $register setPlacementStatus FIRM
            }
        }
        incr index
    }
    puts "Read registers: placed $index above [$sram getName]"
}
