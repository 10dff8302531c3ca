# Outline, edge and layer targets

set failures 0
set checks 0

# Read a database path from the environment, or stop without it
proc database {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "targets: set $name"
    }
    set path [file normalize $::env($name)]
    if {![file readable $path]} {
        error "targets: no file $path for $name"
    }
    puts "targets: reading $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "targets: $path holds no design"
    }
    return [list $db $block]
}

# Report one check and count it
proc verdict {name ok detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "check: $name: pass ($detail)"
    } else {
        incr failures
        puts "check: $name: FAIL ($detail)"
    }
}

# Edge of the die that a port's first pin touches
proc pin_edge {block bterm} {
    set die [$block getDieArea]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        return unplaced
    }
    set box [[lindex $bpins 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# Check every signal port against the edge its name asks for
proc check_edges {name block wanted} {
    set misplaced {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr ports
        set edge [pin_edge $block $bterm]
        set want [apply $wanted [$bterm getName]]
        if {$edge ne $want} {
            lappend misplaced "[$bterm getName] on $edge, not $want"
        }
    }
    verdict $name [expr {$ports > 0 && [llength $misplaced] == 0}] \
        "$ports ports[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {, }]" : " on their edges"}]"
}

# Layers of a level's supply pins and special wires
proc supply_layers {block} {
    set pin_layers {}
    set wire_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set wire_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    return [list [dict keys $pin_layers] [dict keys $wire_layers]]
}

# Target figures of the specification
set start_utilization 0.52
set utilization_tolerance 0.01
set die_aspect 1.5
set aspect_tolerance 0.05
set channel_max_um 40.0

# Starting utilization of the partition, on its floorplan before scan: each
# scan flop counts at the area of the flop that it replaced
lassign [database CHANNEL_FLOORPLAN] floorplan_db block
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        continue
    }
    if {[regexp {^sg13g2_s(df.*)$} [$master getName] -> plain]} {
        set master [$floorplan_db findMaster sg13g2_$plain]
        if {$master eq "NULL"} {
            error "targets: scan flop [[$inst getMaster] getName] has no plain twin sg13g2_$plain"
        }
        incr scan_flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} {
    error "targets: the partition's floorplan has no core"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict partition_utilization [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of a %.0f um2 core: %.0f um2 of cells (%d scan flops counted unscanned) and %.0f um2 of macros, target %.0f%%" \
        [expr {100 * $utilization}] $core_area $cell_area $scan_flops $macro_area [expr {100 * $start_utilization}]]

# Partition ports on the south edge, and its grid on TopMetal1
lassign [database CHANNEL_ODB] channel_db block
check_edges partition_pin_edges $block {{name} {return south}}
lassign [supply_layers $block] pin_layers wire_layers
verdict partition_grid [expr {$pin_layers eq {TopMetal1} && "TopMetal1" in $wire_layers && "TopMetal2" ni $wire_layers}] \
    "supply pins on [join $pin_layers {, }], supply wires on [join [lsort $wire_layers] {, }]"

# Top outline: aspect of the die
lassign [database TOP_ODB] top_db block
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict die_aspect [expr {abs($aspect - $die_aspect) <= $aspect_tolerance * $die_aspect}] \
    [format "%.2f x %.2f um, %.3f:1, target 3:2 within %.0f%%" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
        $aspect [expr {100 * $aspect_tolerance}]]

# Partitions in one row along the north, above the spine, in R0 so that their
# pins face it
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "blm_channel"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
set core [$block getCoreArea]
set wrong {}
set names {}
foreach entry $partitions {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    lappend names [$inst getName]
    if {[$inst getOrient] ne "R0"} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$box yMin] != [[[lindex $partitions 0 1] getBBox] yMin]} {
        lappend wrong "[$inst getName] out of the row"
    }
    if {[$core yMax] - [$box yMax] >= [$box yMin] - [$core yMin]} {
        lappend wrong "[$inst getName] nearer the south edge"
    }
}
verdict partition_row [expr {[llength $partitions] == 4 && [llength $wrong] == 0}] \
    "[llength $partitions] partitions, west to east [join $names { }][expr {[llength $wrong] ? ": [join $wrong {, }]" : ", one row against the north edge"}]"

# Channels between neighbouring partitions
set widths {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
    set left [[lindex $partitions [expr {$i - 1}] 1] getBBox]
    set right [[lindex $partitions $i 1] getBBox]
    lappend widths [format %.2f [expr {([$right xMin] - [$left xMax]) / $dbu}]]
}
set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0.0}]
set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0.0}]
verdict channel_width [expr {[llength $widths] == 3 && $widest <= $channel_max_um && $narrowest >= 0}] \
    "channels [join $widths {, }] um, limit $channel_max_um um"

# Top ports on the edges of the plan
check_edges top_pin_edges $block {{name} {
    switch -glob -- $name {
        smp_* - tim_* { return west }
        ro_* - prm_* { return east }
        default { return south }
    }
}}

# Clocks and resets at the centre of the south edge, within a tenth of the width
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set offsets {}
foreach bterm [$block getBTerms] {
    if {![string match clk_* [$bterm getName]] && ![string match rst_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend offsets [$bterm getName] [expr {(([$box xMin] + [$box xMax]) / 2.0 - $centre) / $dbu}]
}
set farthest [expr {[llength $offsets] ? [tcl::mathfunc::max {*}[lmap {name offset} $offsets {expr {abs($offset)}}]] : 0.0}]
verdict clock_pins_centre [expr {[llength $offsets] == 8 && $farthest <= 0.05 * [$die dx] / $dbu}] \
    [format "%d clock and reset ports, farthest %.1f um from the centre, limit %.1f um" [expr {[llength $offsets] / 2}] \
        $farthest [expr {0.05 * [$die dx] / $dbu}]]

# Top grid reaching TopMetal2
lassign [supply_layers $block] pin_layers wire_layers
verdict top_grid [expr {"TopMetal2" in $pin_layers && "TopMetal2" in $wire_layers}] \
    "supply pins on [join $pin_layers {, }], supply wires on [join [lsort $wire_layers] {, }]"

puts "targets: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
