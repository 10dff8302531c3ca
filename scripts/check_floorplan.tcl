# Floorplan and scan targets of a placed level

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with
#   LEVEL         blm_channel or blm_top
#   SYNTH_ODB     synthesized database (1_synth.odb)
#   PLACED_ODB    database after placement (3_place.odb)
#   FLOW_CONFIG   the level's config.mk

set level $::env(LEVEL)
set failures 0
set checks 0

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

# Read a make variable from the flow settings
proc setting {name} {
    set handle [open $::env(FLOW_CONFIG)]
    set text [read $handle]
    close $handle
    if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
        error "setting $name is missing from $::env(FLOW_CONFIG)"
    }
    return [string trim $value]
}

# Target figures of the specification
set start_utilization 0.52
set utilization_tolerance 0.01
set halo_um 2.0
set channel_max_um 40.0

# Everything but the utilization on the placed database
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization at the floorplan before scan: synthesized cells without the
# synthesis buffers that the floorplan removes, and the level's own macros.
# The partition is held to the specification's 52% over its core. The top
# is held to its flow setting over the spine, the core below the partitions.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set cell_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [$master getName] eq "blm_channel"} { continue }
    set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
if {$level eq "blm_channel"} {
    set target $start_utilization
    set region_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
    set cell_share $cell_area
} else {
    set spine_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "blm_channel"} {
            set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
        }
    }
    set target [setting SPINE_UTILIZATION]
    set region_area [expr {[$core dx] / $dbu * ($spine_top - [$core yMin]) / $dbu}]
    set sram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "blm_channel"} {
            set sram_area [expr {$sram_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
        }
    }
    # The top sizes its spine for its cells at the setting, with the SRAMs on top
    set cell_share [expr {$cell_area - $sram_area}]
    set region_area [expr {$region_area - $sram_area}]
}
set utilization [expr {$cell_share / $region_area}]
verdict utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]

# Collect the macros by master class
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

# Macros legal: inside the core, on the grid, no overlap
set illegal {}
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros_legal [expr {[llength $illegal] == 0}] \
    "[llength $macros] macros[expr {[llength $illegal] ? ": [join $illegal {, }]" : ""}]"

# Keep-outs: no standard cell within the halo of a macro
set intruders 0
set halo [expr {round($halo_um * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} { continue }
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $halo_um um of a macro"

# Supplies: every instance's supply pins are on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
verdict supplies [expr {$unconnected == 0}] "$unconnected supply pins unconnected"

# Routing layers in the flow settings
set top_layer [setting MAX_ROUTING_LAYER]
set allowed_layers [expr {$level eq "blm_channel" ? {Metal5} : {TopMetal1 TopMetal2}}]
verdict routing_layers [expr {$top_layer in $allowed_layers}] "MAX_ROUTING_LAYER $top_layer, allowed [join $allowed_layers { or }]"

# Port edge of a block pin
proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# Edge that each port must take, by name
proc wanted_edge {name} {
    global level
    if {$level eq "blm_channel"} { return south }
    switch -glob -- $name {
        smp_* - tim_* { return west }
        ro_* - prm_* { return east }
        default { return south }
    }
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set edge [pin_edge $bterm]
    if {$edge ne [wanted_edge [$bterm getName]]} {
        lappend misplaced "[$bterm getName] on $edge"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength [$block getBTerms]] ports[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Scan: every flop is a scan flop, and every chain port reaches a flop
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        incr flops
        if {[string match sg13g2_sdf* $master]} { incr scan_flops }
    }
}
verdict scan_flops [expr {$flops > 0 && $flops == $scan_flops}] "$scan_flops of $flops flops are scan flops"

# Follow a net forward through buffers to the pins it reaches
proc reaches_flop {net direction} {
    for {set hop 0} {$hop < 8} {incr hop} {
        set next ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* [$master getName]]} {
                if {$direction eq "in" && $pin eq "SCD"} { return 1 }
                if {$direction eq "out" && $pin eq "Q"} { return 1 }
            }
            if {[string match sg13g2_buf_* [$master getName]]} {
                set io [$iterm getIoType]
                if {($direction eq "in" && $io eq "INPUT") || ($direction eq "out" && $io eq "OUTPUT")} {
                    foreach other [[$iterm getInst] getITerms] {
                        if {[$other getIoType] ne $io && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                            set next [$other getNet]
                        }
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} { return 0 }
        set net $next
    }
    return 0
}

set chains 0
set broken {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { continue }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
        lappend broken "scan_out\[$index\] missing"
        continue
    }
    if {$level eq "blm_top" && $index < 16} {
        # Partition chains pass straight through the top
        incr chains
        continue
    }
    if {[reaches_flop [$bterm getNet] in] && [reaches_flop [$out getNet] out]} {
        incr chains
    } else {
        lappend broken "chain $index"
    }
}
set expected_chains [expr {$level eq "blm_channel" ? 4 : 21}]
verdict scan_chains [expr {$chains == $expected_chains && [llength $broken] == 0}] \
    "$chains of $expected_chains chains stitched[expr {[llength $broken] ? ": [join $broken {, }]" : ""}]"

# Return the scan inputs and scan outputs that a net reaches through buffers,
# inverters and delay cells
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    set seen [dict create $net 1]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {[$other getIoType] eq "OUTPUT" && $next ne "NULL" && ![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend pending $next
                    }
                }
            }
        }
    }
    return $found
}

# Follow every chain of the level's own flops and mark the flops on it
set chained {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { continue }
    if {$level eq "blm_top" && $index < 16} { continue }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} { break }
        lassign [lindex $sinks 0] kind flop
        if {$kind ne "flop"} { break }
        if {[dict exists $chained $flop]} { break }
        dict set chained $flop 1
        set net [[$flop findITerm Q] getNet]
    }
}

# Return 1 when a tie cell drives the net directly
proc tied {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}

# Every scan flop is chained, except spares for metal changes, whose clock is tied
set spares {}
set unchained {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [dict exists $chained $inst]} { continue }
    if {[regexp {^spare[0-9]+_} [$inst getName]] && [tied [[$inst findITerm CLK] getNet]]} {
        lappend spares [$inst getName]
    } else {
        lappend unchained [$inst getName]
    }
}
if {[llength $spares]} {
    puts "check: [llength $spares] spare scan flops outside the chains, clock tied: [join [lrange $spares 0 4] {, }]"
}
verdict chained_flops [expr {[llength $unchained] == 0}] \
    "[dict size $chained] on the chains, [llength $spares] spares outside them with the clock tied,\
    [llength $unchained] others unchained[expr {[llength $unchained] ? ": [join [lrange $unchained 0 4] {, }]" : ""}]"

# Level-specific macro plan
if {$level eq "blm_channel"} {
    # Banks in a west column of two facing pairs, lower MX and upper R0
    set banks {}
    foreach inst $macros {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
    set banks [lsort -integer -index 0 $banks]
    set wrong {}
    set index 0
    foreach entry $banks {
        set inst [lindex $entry 1]
        set wanted [expr {$index % 2 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $wanted} {
            lappend wrong "[$inst getName] [$inst getOrient], wanted $wanted"
        }
        if {[[$inst getBBox] xMin] - [$core xMin] > round(1.0 * $dbu)} {
            lappend wrong "[$inst getName] off the west edge"
        }
        incr index
    }
    set column_top [[lindex $banks end 1] getBBox]
    if {[$core yMax] - [$column_top yMax] > round(4 * $dbu)} {
        lappend wrong "bank column not at the north edge"
    }
    verdict macro_orientation [expr {[llength $banks] == 4 && [llength $wrong] == 0}] \
        "[llength $banks] banks[expr {[llength $wrong] ? ": [join $wrong {, }]" : ", two facing pairs on the west edge"}]"
} else {
    # Partitions in a row along the north with narrow channels between them
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "blm_channel"} {
            lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    set widest 0.0
    set wrong {}
    for {set i 1} {$i < [llength $partitions]} {incr i} {
        set left [[lindex $partitions [expr {$i - 1}] 1] getBBox]
        set right [[lindex $partitions $i 1] getBBox]
        set gap [expr {([$right xMin] - [$left xMax]) / $dbu}]
        set widest [expr {max($widest, $gap)}]
        if {[$right yMin] != [$left yMin]} {
            lappend wrong "[[lindex $partitions $i 1] getName] out of the row"
        }
    }
    foreach entry $partitions {
        set inst [lindex $entry 1]
        if {[$inst getOrient] ne "R0"} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    verdict partition_row [expr {[llength $partitions] == 4 && [llength $wrong] == 0}] \
        "[llength $partitions] partitions[expr {[llength $wrong] ? ": [join $wrong {, }]" : ", in a row, pins south"}]"
    verdict channel_width [expr {[llength $partitions] == 4 && $widest <= $channel_max_um}] \
        [format "widest channel %.1f um, limit %.0f um" $widest $channel_max_um]
}

puts "check: $level: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
