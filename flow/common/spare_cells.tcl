# Spare cell islands

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cut the core into square tiles of about the pitch
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {max(1, int(ceil(([$core xMax] - [$core xMin]) / double($pitch))))}]
set rows [expr {max(1, int(ceil(([$core yMax] - [$core yMin]) / double($pitch))))}]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]

# Sort the placed logic cells into the tiles
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
            || [string match sg13g2_decap* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    dict lappend tiles [list $row $column] [list $x $y]
}

# Inputs of every spare, tied low, and its output pins left open
proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Build one island a tile, at the logic cell nearest the tile's centre, so
# that an island never lands on a macro or an empty corner
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8
set island 0
set spares {}
set spare_count 0
set tie_count 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $tiles [list $row $column]]} continue
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
        set best ""
        foreach point [dict get $tiles [list $row $column]] {
            lassign $point x y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
        lassign $best - island_x island_y
        set prefix [format "spare%02d" $island]

        # Create the spares in one line about the island's point
        set cells {}
        set width 0
        foreach {function name} $::env(SPARE_CELLS) {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "Spares: no master $name"
            }
            lappend cells [odb::dbInst_create $block $master ${prefix}_$function]
            incr width [$master getWidth]
        }
        set inputs {}
        foreach inst $cells {
            lappend inputs {*}[spare_inputs $inst]
        }
        for {set tie 0} {$tie * $tie_fanout < [llength $inputs]} {incr tie} {
            set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
            lappend cells $inst
            incr width [$tie_master getWidth]
            set net [odb::dbNet_create $block ${prefix}_low$tie]
            [$inst findITerm L_LO] connect $net
            foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr tie_count
        }
        set x [expr {int($island_x - $width / 2)}]
        foreach inst $cells {
            $inst setLocation $x [expr {int($island_y)}]
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }

        lappend spares {*}$cells
        incr spare_count [expr {[llength $cells] - $tie}]
        incr island
    }
}

# Connect the supplies, then hold the spares against removal and resizing,
# since global_connect passes over held cells. Flops and clock gates stay
# free, because the tree builder stops on a held flop (ODB-0370).
global_connect
foreach inst $spares {
    set master [$inst getMaster]
    if {![$master isSequential] && ![string match *lgcp* [$master getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "Spares: $island islands on a grid of $rows x $columns tiles\
    ([format %.1f [expr {$tile_width / $dbu}]] x [format %.1f [expr {$tile_height / $dbu}]] um),\
    $spare_count spare cells and $tie_count tie cells"
