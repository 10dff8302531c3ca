# Decoupling cells

# Fill the free sites with decap cells, largest first: insert_decap places
# decaps by the power grid's drop, but only in gaps between two cells, so
# the runs of free sites at a row's ends and in empty rows are then filled
# by ::fill_decap_runs. Filler takes only the runs that no decap fits.
proc ::insert_decaps {} {
    analyze_power_grid -net VDD
    insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS)
    ::fill_decap_runs
}

proc ::row_height {row} {
    set box [$row getBBox]
    return [expr {[$box yMax] - [$box yMin]}]
}

# Place decaps of DECAP_CELLS, widest first, in every run of free sites of
# every row, and connect them to the supplies. A site is free when no cell,
# macro or hard placement blockage covers it; filler counts as a cell, so a
# stage that refills a routed database takes its filler out first
# (::remove_filler_cells). Returns the number of decaps placed.
proc ::fill_decap_runs {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cells {}
    foreach {name capacitance} $::env(DECAP_CELLS) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "Decaps: no master $name in the libraries"
        }
        lappend cells [list [$master getWidth] $master]
    }
    set cells [lsort -integer -decreasing -index 0 $cells]

    # What covers each row: standard cells by their row, macros and
    # blockages by every row that they overlap
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] $row
    }
    set covered {}
    set wide {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set area [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            }
            lappend wide $area
        } elseif {[dict exists $rows [$box yMin]] && [$box yMax] - [$box yMin] == [::row_height [lindex [dict get $rows [$box yMin]] 0]]} {
            dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
        } else {
            lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {y row_list} $rows {
        set top [expr {$y + [::row_height [lindex $row_list 0]]}]
        foreach area $wide {
            lassign $area x_min y_min x_max y_max
            if {$y_min < $top && $y_max > $y} {
                dict lappend covered $y [list $x_min $x_max]
            }
        }
    }

    # Walk each row's free runs on its site grid
    set placed 0
    set serial 0
    dict for {y row_list} $rows {
        set spans {}
        if {[dict exists $covered $y]} {
            set spans [lsort -integer -index 0 [dict get $covered $y]]
        }
        foreach row $row_list {
            set box [$row getBBox]
            set step [$row getSpacing]
            set origin [$box xMin]
            set orient [$row getOrient]
            set x $origin
            foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
                lassign $span span_min span_max
                if {$span_max <= $x} continue
                set end [expr {min($span_min, [$box xMax])}]
                # First and last site of the run on the row's grid
                set start [expr {$origin + (($x - $origin + $step - 1) / $step) * $step}]
                set end [expr {$origin + (($end - $origin) / $step) * $step}]
                foreach cell $cells {
                    lassign $cell width master
                    while {$start + $width <= $end} {
                        while {[$block findInst DECAP_RUN_$serial] ne "NULL"} {
                            incr serial
                        }
                        set inst [odb::dbInst_create $block $master DECAP_RUN_$serial]
                        $inst setOrient $orient
                        $inst setLocation $start $y
                        $inst setPlacementStatus PLACED
                        $inst setSourceType DIST
                        incr placed
                        set start [expr {$start + (($width + $step - 1) / $step) * $step}]
                    }
                }
                if {$span_max > $x} {
                    set x $span_max
                }
                if {$x >= [$box xMax]} break
            }
        }
    }
    global_connect
    puts "Decaps: $placed placed in runs of free sites"
    return $placed
}

# Remove the filler cells of FILL_CELLS and keep the decaps, which
# remove_fillers would take too: the kit's decaps are of class CORE SPACER,
# as its filler is. Returns the number removed.
proc ::remove_filler_cells {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Decaps: $removed filler cells removed"
    return $removed
}

# Remove the decaps under cells that were placed after them. The antenna
# repair after detailed routing legalizes its diodes over decaps, since the
# placer takes them for filler.
proc ::remove_covered_decaps {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
        set box [$inst getBBox]
        set decap [string match sg13g2_decap* [$master getName]]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $decap $inst]
    }
    set doomed {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] x_min x_max decap inst
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $cells $j] other_min - other_decap other
                if {$other_min >= $x_max} break
                if {$decap == $other_decap} continue
                set covered [expr {$decap ? $inst : $other}]
                dict set doomed [$covered getName] $covered
            }
        }
    }
    dict for {name inst} $doomed {
        odb::dbInst_destroy $inst
    }
    puts "Decaps: [dict size $doomed] removed under cells placed after them"
}
