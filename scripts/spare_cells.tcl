# Spare cell islands

# Read a setting from the environment, or stop without it
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "spare_cells: set $name"
}

set level [setting LEVEL]
set odb [file normalize [setting ODB]]
set out [file normalize [setting OUT]]
set tag "spare_cells: $level"
if {![file readable $odb]} {
    error "spare_cells: no file $odb"
}

# Limits of the spare cell plan
set reach_um 150.0
set share_min_pct 0.5
set share_max_pct 2.0
set tie_loads_max 8

puts "$tag: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Return 1 for fill, tap, decap, end cap and antenna diode masters
proc physical_only {master} {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        return 1
    }
    if {[string match ENDCAP* [$master getType]]} {
        return 1
    }
    return [regexp {_(fill|decap|tap|antenna)} [$master getName]]
}

proc tie_master {master} {
    return [expr {[$master getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

# Sort the placed standard cells into spares, by island, and the rest
set islands {}
set logic {}
set logic_count 0
set spare_count 0
set spare_area 0.0
set mix {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [physical_only $master]} {
        continue
    }
    set name [$inst getName]
    set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    if {[regexp {^spare([0-9]+)_} $name -> island]} {
        if {!$placed} {
            lappend unplaced $name
            continue
        }
        dict lappend islands $island $inst
        if {![tie_master $master]} {
            incr spare_count
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            dict incr mix [$master getName]
        }
        continue
    }
    if {!$placed} {
        continue
    }
    lappend logic $inst
    if {![tie_master $master]} {
        incr logic_count
    }
}
puts "$tag: [dict size $islands] islands, $spare_count spare cells, $logic_count logic cells"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Find the centre of each island, the centroid of its cells
set centres {}
dict for {island members} $islands {
    set x 0.0
    set y 0.0
    foreach inst $members {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    dict set centres $island [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Measure each island's spacing to its nearest neighbour
set spacings {}
dict for {island point} $centres {
    set nearest Inf
    dict for {other other_point} $centres {
        if {$other ne $island} {
            set dx [expr {[lindex $point 0] - [lindex $other_point 0]}]
            set dy [expr {[lindex $point 1] - [lindex $other_point 1]}]
            set nearest [expr {min($nearest, hypot($dx, $dy) / $dbu)}]
        }
    }
    if {$nearest < Inf} {
        lappend spacings $nearest
    }
}
set spacings [lsort -real $spacings]
if {[llength $spacings]} {
    set grid [format "%d islands, spacing to the nearest island %.1f um median, %.1f to %.1f um" \
        [dict size $centres] [lindex $spacings [expr {[llength $spacings] / 2}]] [lindex $spacings 0] [lindex $spacings end]]
} else {
    set grid "[dict size $centres] islands"
}
puts "$tag: grid: $grid"

set verdicts {}
set failures 0

# Print and count one verdict
proc verdict {name ok detail} {
    global tag failures verdicts
    set word [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    lappend verdicts "$word $name: $detail"
    puts "$tag: $word $name: $detail"
}

# Print the first few faults of a check
proc list_faults {name faults} {
    global tag
    foreach fault [lrange $faults 0 9] {
        puts "$tag:   $name: $fault"
    }
    if {[llength $faults] > 10} {
        puts "$tag:   $name: and [expr {[llength $faults] - 10}] more"
    }
}

# Check the distance of every cell to its nearest island
set worst_distance 0.0
set worst_cell none
set worst_island none
if {[dict size $centres] == 0} {
    verdict reach 0 "no spare island found"
} else {
    foreach inst $logic {
        lassign [centre $inst] x y
        set nearest Inf
        set nearest_island ""
        dict for {island point} $centres {
            set dx [expr {$x - [lindex $point 0]}]
            set dy [expr {$y - [lindex $point 1]}]
            set squared [expr {$dx * $dx + $dy * $dy}]
            if {$squared < $nearest} {
                set nearest $squared
                set nearest_island $island
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst_cell [$inst getName]
            set worst_island $nearest_island
        }
    }
    set worst_distance [expr {sqrt($worst_distance) / $dbu}]
    verdict reach [expr {$worst_distance <= $reach_um}] [format \
        "worst cell %s at %.1f um from island %s, limit %.0f um, %d cells checked" \
        $worst_cell $worst_distance $worst_island $reach_um [llength $logic]]
}

# Check the spare share of the logic cells
set share [expr {$logic_count ? 100.0 * $spare_count / $logic_count : 0.0}]
set mix_text [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $mix] {
    string cat "$master $count"
}] ", "]
verdict share [expr {$share >= $share_min_pct && $share <= $share_max_pct}] [format \
    "%d spare cells, %.1f um2, %.2f%% of %d logic cells, limits %.1f%% to %.1f%%" \
    $spare_count $spare_area $share $logic_count $share_min_pct $share_max_pct]
if {$mix_text ne ""} {
    puts "$tag:   mix: $mix_text"
}

# Return the output pins of a net, leaving out one pin
proc other_drivers {net iterm} {
    set drivers {}
    foreach other [$net getITerms] {
        if {$other ne $iterm && [$other getIoType] in {OUTPUT INOUT}} {
            lappend drivers $other
        }
    }
    return $drivers
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the island of the tie cell that alone drives a net, or nothing
proc tie_island {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set drivers [other_drivers $net NULL]
    if {[llength $drivers] != 1} {
        return ""
    }
    set inst [[lindex $drivers 0] getInst]
    if {![tie_master [$inst getMaster]] || ![regexp {^spare([0-9]+)_} [$inst getName] -> island]} {
        return ""
    }
    return $island
}

# Check that spare inputs are tied within the island and outputs are open
set faults {}
foreach name $unplaced {
    lappend faults "$name is not placed"
}
set tie_nets 0
dict for {island members} $islands {
    foreach inst $members {
        set is_tie [tie_master [$inst getMaster]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set direction [$iterm getIoType]
            if {$is_tie} {
                if {$net eq "NULL"} {
                    continue
                }
                incr tie_nets
                set loads 0
                foreach other [$net getITerms] {
                    if {$other eq $iterm} {
                        continue
                    }
                    incr loads
                    set load [$other getInst]
                    if {![regexp {^spare([0-9]+)_} [$load getName] -> load_island] || $load_island ne $island} {
                        lappend faults "tie net [$net getName] of island $island reaches [pin_name $other]"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend faults "tie net [$net getName] of island $island reaches a port"
                }
                if {$loads > $tie_loads_max} {
                    lappend faults "tie net [$net getName] has $loads loads, limit $tie_loads_max"
                }
            } elseif {$direction eq "INPUT"} {
                if {$net eq "NULL"} {
                    lappend faults "[pin_name $iterm] is floating"
                } elseif {[tie_island $net] ne $island} {
                    lappend faults "[pin_name $iterm] is on [$net getName], not a tie net of island $island"
                }
            } elseif {$net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    lappend faults "[pin_name $iterm] drives [$net getName], which has other pins"
                }
            }
        }
    }
}
verdict ties [expr {[dict size $islands] > 0 && [llength $faults] == 0}] [expr {[dict size $islands] ? \
    "[llength $faults] faults, $tie_nets tie nets" : "no spare cell found"}]
list_faults ties $faults

# Collect the clock nets, from the clock ports through buffers, inverters and gates
set clock_nets {}
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
foreach bterm [$block getBTerms] {
    if {[string match clk_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets $net]} {
        continue
    }
    dict set clock_nets $net 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv|[a-z]*lgcp)} [$master getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "$tag: [dict size $clock_nets] clock nets"

# Check that no spare is clocked or chained
set faults {}
set clocked_spares 0
dict for {island members} $islands {
    foreach inst $members {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set pins [[$iterm getMTerm] getName] $net
            if {$net ne "NULL" && [dict exists $clock_nets $net]} {
                lappend faults "[pin_name $iterm] is on clock net [$net getName]"
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr clocked_spares
                if {$net eq "NULL" || [tie_island $net] eq ""} {
                    lappend faults "[pin_name $iterm] is not tied"
                }
            }
        }
        foreach pin {SCD SCE} {
            if {![dict exists $pins $pin]} {
                continue
            }
            set net [dict get $pins $pin]
            set driver ""
            if {$net ne "NULL" && [tie_island $net] ne ""} {
                set driver [[[[lindex [other_drivers $net NULL] 0] getInst] getMaster] getName]
            }
            if {$driver ne "sg13g2_tielo"} {
                lappend faults "[$inst getName]/$pin is not tied low"
            }
        }
    }
}
verdict clocks_and_scan [expr {[dict size $islands] > 0 && [llength $faults] == 0}] [expr {[dict size $islands] ? \
    "[llength $faults] faults, $clocked_spares spare clock pins tied" : "no spare cell found"}]
list_faults clocks_and_scan $faults

# Write the summary for the run record
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "Spare cells of $level in [file tail $odb]"
puts $handle ""
puts $handle "Islands: $grid"
if {[dict size $centres]} {
    puts $handle [format "Worst distance: %.1f um, cell %s to island %s (limit %.0f um)" \
        $worst_distance $worst_cell $worst_island $reach_um]
} else {
    puts $handle "Worst distance: none, since no island was found"
}
puts $handle [format "Spare cells: %d, %.1f um2, %.2f%% of %d logic cells" $spare_count $spare_area $share $logic_count]
puts $handle "Mix: [expr {$mix_text eq "" ? "none" : $mix_text}]"
puts $handle ""
foreach line $verdicts {
    puts $handle $line
}
close $handle
puts "$tag: summary in $out"

set checks [llength $verdicts]
puts "$tag: [expr {$failures ? "FAIL" : "PASS"}], [expr {$checks - $failures}] of $checks checks passed"
if {$failures} {
    exit 1
}
