# Decoupling cells

# Fill the free sites with decap cells, largest first. The target lies
# above what the free sites can hold, but insert_decap still leaves some
# runs of free sites to the filler.
proc ::insert_decaps {} {
    analyze_power_grid -net VDD
    insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS)
    global_connect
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
