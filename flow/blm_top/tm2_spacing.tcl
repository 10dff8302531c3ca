# TopMetal2 wide-line spacing

# Take the database from SPACING_ODB, or from the flow's results by stage
if {[info exists ::env(SPACING_ODB)] && $::env(SPACING_ODB) ne ""} {
    set odb $::env(SPACING_ODB)
} else {
    set stage [expr {[info exists ::env(SPACING_STAGE)] ? $::env(SPACING_STAGE) : "2_floorplan"}]
    set odb $::env(RESULTS_DIR)/$stage.odb
}
if {![file readable $odb]} {
    error "TM2.bR: no file $odb"
}
puts "TM2.bR: reading $odb"
read_db $odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
if {$layer eq "NULL"} {
    error "TM2.bR: the technology has no TopMetal2"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The kit's TM2.bR: a line wider than 5 um that runs beside another for
# over 50 um keeps 5 um of space. Pairs up to 25 um apart are measured, so
# that the closest compliant pair can be reported too.
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set space [expr {round(5.0 * $dbu)}]
set reach [expr {round(25.0 * $dbu)}]

set boxes {}
set kinds {}

# Add the TopMetal2 boxes of a via placed at x y
proc add_via_boxes {via x y kind} {
    global boxes kinds layer
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $kind]
            dict incr kinds $kind
        }
    }
}

# Collect special wires and their vias, of every net
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                add_via_boxes $via $x $y "special via"
            } elseif {[$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "special wire"]
                dict incr kinds "special wire"
            }
        }
    }
}

# Collect routed wires and their vias, of every net
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    set current ""
    set rule ""
    set previous ""
    while {1} {
        set opcode [dict get $opcodes [$decoder next]]
        switch -- $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                set current [$decoder getLayer]
                set rule ""
                set previous ""
                if {$opcode eq "JUNCTION"} {
                    set point [$wire getCoord [$decoder getJunctionValue]]
                    set previous [list [$point getX] [$point getY] none]
                }
            }
            RULE {
                set rule [$decoder getRule]
            }
            VIA - TECH_VIA {
                if {$previous eq ""} {
                    error "TM2.bR: net [$net getName] has a via before any point"
                }
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                add_via_boxes $via $x $y "routed via"
                set current [$decoder getLayer]
            }
            POINT - POINT_EXT {
                if {$opcode eq "POINT"} {
                    set point [concat [$decoder getPoint] none]
                } else {
                    set point [$decoder getPoint_ext]
                }
                if {$previous ne "" && $current eq $layer} {
                    set width [expr {$rule eq "" ? [$layer getWidth] : [[[$rule getNonDefaultRule] getLayerRule $layer] getWidth]}]
                    set half [expr {$width / 2}]
                    lassign $previous x0 y0 ext0
                    lassign $point x1 y1 ext1
                    foreach name {ext0 ext1} {
                        if {![string is integer -strict [set $name]]} {
                            set $name $half
                        }
                    }
                    if {$y0 == $y1} {
                        set left [expr {min($x0 - $ext0, $x1 - $ext1)}]
                        set right [expr {max($x0 + $ext0, $x1 + $ext1)}]
                        lappend boxes [list $left [expr {$y0 - $half}] $right [expr {$y0 + $half}] "routed wire"]
                    } else {
                        set bottom [expr {min($y0 - $ext0, $y1 - $ext1)}]
                        set top [expr {max($y0 + $ext0, $y1 + $ext1)}]
                        lappend boxes [list [expr {$x0 - $half}] $bottom [expr {$x0 + $half}] $top "routed wire"]
                    }
                    dict incr kinds "routed wire"
                }
                set previous $point
            }
            RECT {
                # The decoder gives a patch's position but not its size in Tcl
                if {$current eq $layer} {
                    error "TM2.bR: net [$net getName] has a TopMetal2 patch, which this script cannot size"
                }
            }
        }
        if {$opcode eq "END_DECODE"} break
    }
}

# Collect block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "block pin"]
                dict incr kinds "block pin"
            }
        }
    }
}

# Collect pins and obstructions of placed cells and macros, such as pads
set master_boxes {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $shapes]} {
        dict set master_boxes [$master getName] $shapes
    }
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $master_boxes $name]} continue
    set transform [$inst getTransform]
    foreach shape [dict get $master_boxes $name] {
        set rect [odb::Rect {*}$shape]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "cell shape"]
        dict incr kinds "cell shape"
    }
}

set count [llength $boxes]
set found {}
dict for {kind number} $kinds {
    lappend found "$number [expr {$number == 1 ? $kind : "${kind}s"}]"
}
puts "TM2.bR: $count TopMetal2 boxes ([join $found {, }]) after $routed_nets routed nets"
if {$count == 0} {
    error "TM2.bR: no TopMetal2 shape in $odb, where the top grid should be"
}

# Index the boxes in bins, each grown by the reach
set bin [expr {round(100.0 * $dbu)}]
set bins {}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
            dict lappend bins "$bx,$by" $i
        }
    }
}

# Join boxes that touch into shapes
for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
}
proc shape_of {i} {
    global parent
    while {$parent($i) != $i} {
        set parent($i) $parent($parent($i))
        set i $parent($i)
    }
    return $i
}
set pairs {}
foreach members [dict values $bins] {
    set size [llength $members]
    for {set m 0} {$m < $size} {incr m} {
        set i [lindex $members $m]
        for {set n [expr {$m + 1}]} {$n < $size} {incr n} {
            set j [lindex $members $n]
            set key [expr {$i < $j ? "$i $j" : "$j $i"}]
            if {[dict exists $pairs $key]} continue
            dict set pairs $key 1
            lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
            lassign [lindex $boxes $j] bx0 by0 bx1 by1
            if {min($ax1, $bx1) >= max($ax0, $bx0) && min($ay1, $by1) >= max($ay0, $by0)} {
                set parent([shape_of $i]) [shape_of $j]
            }
        }
    }
}

# Measure facing pairs of different shapes where one box is wide, and
# collect the stretches along which they stand closer than the rule
set checked 0
set closest ""
set closest_at ""
set stretches {}
foreach key [dict keys $pairs] {
    lassign $key i j
    set first [shape_of $i]
    set second [shape_of $j]
    if {$first == $second} continue
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $j] bx0 by0 bx1 by1
    if {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) <= $wide} continue
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_x > 0 && $overlap_y < 0} {
        set gap [expr {-$overlap_y}]
        set axis x
        set from [expr {max($ax0, $bx0)}]
        set to [expr {min($ax1, $bx1)}]
    } elseif {$overlap_y > 0 && $overlap_x < 0} {
        set gap [expr {-$overlap_x}]
        set axis y
        set from [expr {max($ay0, $by0)}]
        set to [expr {min($ay1, $by1)}]
    } else {
        continue
    }
    incr checked
    if {$to - $from > $run && ($closest eq "" || $gap < $closest)} {
        set closest $gap
        set closest_at [list $ax0 $ay0 $bx0 $by0]
    }
    if {$gap < $space} {
        set pair [expr {$first < $second ? "$first $second $axis" : "$second $first $axis"}]
        dict lappend stretches $pair [list $from $to $gap $i $j]
    }
}

# Join the stretches of each pair of shapes, so that a line made of several
# boxes is measured over its whole run
set violations 0
foreach {pair pieces} $stretches {
    set pieces [lsort -integer -index 0 $pieces]
    lassign [lindex $pieces 0] start end gap i j
    set joined {}
    foreach piece [lrange $pieces 1 end] {
        lassign $piece from to piece_gap
        if {$from <= $end} {
            set end [expr {max($end, $to)}]
            set gap [expr {min($gap, $piece_gap)}]
        } else {
            lappend joined [list $start $end $gap $i $j]
            lassign $piece start end gap i j
        }
    }
    lappend joined [list $start $end $gap $i $j]
    foreach stretch $joined {
        lassign $stretch start end gap i j
        if {$end - $start <= $run} continue
        incr violations
        lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 akind
        lassign [lindex $boxes $j] bx0 by0 bx1 by1 bkind
        puts [format "TM2.bR: %.2f um apart over %.1f um: %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f)" \
            [expr {$gap / $dbu}] [expr {($end - $start) / $dbu}] \
            $akind [expr {$ax0 / $dbu}] [expr {$ay0 / $dbu}] [expr {$ax1 / $dbu}] [expr {$ay1 / $dbu}] \
            $bkind [expr {$bx0 / $dbu}] [expr {$by0 / $dbu}] [expr {$bx1 / $dbu}] [expr {$by1 / $dbu}]]
    }
}

# Sum up
if {$closest ne ""} {
    lassign $closest_at ax ay bx by
    puts [format "TM2.bR: closest wide lines with a run over 50 um stand %.2f um apart, at (%.2f %.2f) and (%.2f %.2f)" \
        [expr {$closest / $dbu}] [expr {$ax / $dbu}] [expr {$ay / $dbu}] [expr {$bx / $dbu}] [expr {$by / $dbu}]]
} else {
    puts "TM2.bR: no wide lines run side by side within 25 um"
}
set verdict [expr {$violations ? "FAIL" : "PASS"}]
puts "TM2.bR: $verdict, $violations places closer than 5 um, $checked facing pairs with a wide line measured"
if {$violations} {
    exit 1
}
