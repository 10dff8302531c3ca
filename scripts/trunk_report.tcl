# Clock trunk report

set root [file dirname [file dirname [file normalize [info script]]]]

# Read a setting from the environment, or stop without it
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "trunk_report: set $name"
}

set level [setting LEVEL]
set odb [file normalize [setting ODB]]
set report_file [file normalize [setting REPORT]]
set config [file normalize [setting FLOW_CONFIG $root/flow/$level/config.mk]]
if {![file readable $odb]} {
    error "trunk_report: no file $odb"
}

# A lower-layer wire with both ends this close to one pin of its net is pin access
set pin_reach_um 2.0

# Take trunk_nets from the clock tree hook, without running the rest of the hook
set handle [open $root/flow/common/clock_tree.tcl]
set hook [read $handle]
close $handle
set command ""
set found 0
foreach line [split $hook \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s+(::)?trunk_nets\s} $command]} {
        uplevel #0 $command
        set found 1
        break
    }
    set command ""
}
if {!$found} {
    error "trunk_report: flow/common/clock_tree.tcl defines no trunk_nets"
}

# Take the clock ports from the environment or the level's flow settings
if {![info exists ::env(TREE_CLOCK_PORTS)] || $::env(TREE_CLOCK_PORTS) eq ""} {
    set handle [open $config]
    set settings [read $handle]
    close $handle
    if {![regexp -line {^export\s+TREE_CLOCK_PORTS\s*\??=\s*(.*)$} $settings -> ports]} {
        error "trunk_report: no TREE_CLOCK_PORTS in the environment or in $config"
    }
    set ::env(TREE_CLOCK_PORTS) [string trim $ports]
}

# Load the routed layout
puts "trunk_report: $level: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pin_reach [expr {$pin_reach_um * $dbu}]

# Read the rule's name and widths from its file
set rule_file $root/flow/longlife_ndr.tcl
set handle [open $rule_file]
set rule_text [read $handle]
close $handle
if {![regexp {create_ndr\s+-name\s+(\S+)} $rule_text -> rule_name]
        || ![regexp {\s-width\s+\{([^\}]*)\}} $rule_text -> rule_widths]} {
    error "trunk_report: no create_ndr with -name and -width in $rule_file"
}
puts "trunk_report: $level: rule $rule_name, widths $rule_widths um"

# Check that the database carries the rule, then take the trunk layers and
# tree cells from the rule file, which creates nothing once the rule exists
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
    error "trunk_report: the database has no rule $rule_name"
}
source $rule_file
set trunk_layers $::longlife_trunk_layers
set rule_problems {}
dict for {layer_name width} $rule_widths {
    set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
    if {$layer_rule eq "NULL"} {
        lappend rule_problems "$rule_name has no width on $layer_name"
    } elseif {[$layer_rule getWidth] < round($width * $dbu)} {
        lappend rule_problems [format "%s is %.3f um wide on %s, not %.3f um" $rule_name \
            [expr {[$layer_rule getWidth] / $dbu}] $layer_name $width]
    }
}

# Find the trunk nets
set trunks [::trunk_nets $block]
if {[llength $trunks] == 0} {
    error "trunk_report: $level has no trunk net from $::env(TREE_CLOCK_PORTS)"
}
puts "trunk_report: $level: [llength $trunks] trunk nets from $::env(TREE_CLOCK_PORTS)"

# Pin of a net nearest to both ends of a segment, and its distance from the
# farther end
proc nearest_pin {pins x0 y0 x1 y1} {
    set best ""
    foreach {name left bottom right top} $pins {
        set far 0.0
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            set far [expr {max($far, hypot(max(0, $left - $x, $x - $right), max(0, $bottom - $y, $y - $top)))}]
        }
        if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $name $far]
        }
    }
    return $best
}

# Name the opcodes of the wire decoder
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]

set rows {}
set dummy_nets 0
set without_rule {}
set unrouted {}
set away {}
set narrow {}
set access {}
set patches {}
set total_length 0.0
set trunk_length 0.0
set layers_seen {}

foreach net $trunks {
    set name [$net getName]

    # Collect the net's pins, its driver and its tree cell loads. A tree
    # cell whose output drives nothing is a dummy load that the tree builder
    # added for balance.
    set pins {}
    set driver ""
    set loads 0
    set tree_loads 0
    set dummy_loads 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set inst [$iterm getInst]
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        lappend pins $pin_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $pin_name
            continue
        }
        incr loads
        if {[[$inst getMaster] getName] in $::longlife_tree_cells} {
            incr tree_loads
            set drives 0
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    set drives 1
                }
            }
            if {!$drives} {
                incr dummy_loads
            }
        }
    }
    set kind [expr {$tree_loads > 0 && $dummy_loads == $tree_loads ? "dummy" : "trunk"}]
    if {$kind eq "dummy"} {
        incr dummy_nets
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend pins [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        if {$driver eq ""} {
            set driver "port [$bterm getName]"
        }
    }

    # Check the rule on the net
    set net_rule [$net getNonDefaultRule]
    set net_rule_name [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
    if {$net_rule_name ne $rule_name} {
        lappend without_rule [list $name $net_rule_name]
    }

    # Walk the routed wire segment by segment
    set lengths {}
    set widths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        lappend rows [list $name $driver $loads $kind $net_rule_name {} {}]
        continue
    }
    $decoder begin $wire
    set layer ""
    set layer_rule ""
    set previous ""
    while {1} {
        set opcode [dict get $opcodes [$decoder next]]
        switch -- $opcode {
            PATH - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set layer_rule ""
                set previous ""
            }
            JUNCTION {
                set layer [$decoder getLayer]
                set layer_rule ""
                set point [$wire getCoord [$decoder getJunctionValue]]
                set previous [list [$point getX] [$point getY]]
            }
            RULE {
                set layer_rule [$decoder getRule]
            }
            VIA - TECH_VIA {
                set layer [$decoder getLayer]
            }
            POINT - POINT_EXT {
                set point [lrange [expr {$opcode eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$previous ne ""} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
                    if {$length > 0} {
                        set layer_name [$layer getName]
                        if {$layer_rule eq ""} {
                            set width [$layer getWidth]
                        } else {
                            set width [[[$layer_rule getNonDefaultRule] getLayerRule $layer] getWidth]
                        }
                        set width [expr {$width / $dbu}]
                        dict set lengths $layer_name [expr {[dict exists $lengths $layer_name] ? [dict get $lengths $layer_name] + $length : $length}]
                        dict set widths $layer_name [format %.2f $width] 1
                        dict set layers_seen $layer_name 1
                        set total_length [expr {$total_length + $length}]
                        lassign [nearest_pin $pins $x0 $y0 $x1 $y1] pin far
                        set near [expr {$far <= $pin_reach}]
                        set where [format "(%.2f %.2f) to (%.2f %.2f)" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
                        set entry [list $name $layer_name $length $width $where $pin $kind]
                        if {$layer_name ni $trunk_layers} {
                            if {$near} {
                                lappend access $entry
                            } else {
                                lappend away $entry
                            }
                        } else {
                            set trunk_length [expr {$trunk_length + $length}]
                            if {round($width * $dbu) < round([dict get $rule_widths $layer_name] * $dbu)} {
                                lappend narrow $entry
                            }
                        }
                    }
                }
                set previous $point
            }
            RECT {
                if {$previous eq ""} {
                    error "trunk_report: net $name has a patch before any point"
                }
                if {[$layer getName] ni $trunk_layers} {
                    lassign $previous x y
                    set pin [lindex [nearest_pin $pins $x $y $x $y] 0]
                    lappend patches [list $name [$layer getName] [format "(%.2f %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]] $pin]
                }
            }
        }
        if {$opcode eq "END_DECODE"} break
    }
    lappend rows [list $name $driver $loads $kind $net_rule_name $lengths $widths]
}

# Order the layers of the table from the bottom up
set layer_order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [dict exists $layers_seen [$layer getName]]} {
        lappend layer_order [$layer getName]
    }
}

# Write the report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Clock trunk report of $level"
puts $out ""
puts $out "Database: $odb"
puts $out "Rule: $rule_name, widths $rule_widths um, trunk layers [join $trunk_layers { and }]"
puts $out "Clock ports: $::env(TREE_CLOCK_PORTS)"
puts $out [format "Trunk nets: %d, %d of them with dummy loads only, routed length %.1f um, %.1f um on %s" \
    [llength $trunks] $dummy_nets $total_length $trunk_length [join $trunk_layers { and }]]
puts $out ""
puts $out "Trunk nets"
puts $out ""
puts $out "A net of kind dummy drives tree cells only through dummy loads, whose outputs are unconnected."
puts $out ""
set header [format "%-44s %-44s %5s %-6s %-15s" net driver loads kind rule]
foreach layer $layer_order {
    append header [format " %9s" $layer]
}
append header "  widths (um)"
puts $out $header
foreach row [lsort -index 0 $rows] {
    lassign $row name driver loads kind net_rule_name lengths widths
    set line [format "%-44s %-44s %5d %-6s %-15s" $name $driver $loads $kind $net_rule_name]
    foreach layer $layer_order {
        append line [format " %9.1f" [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    set width_text {}
    foreach layer $layer_order {
        if {[dict exists $widths $layer]} {
            lappend width_text "$layer [join [lsort [dict keys [dict get $widths $layer]]] /]"
        }
    }
    append line "  [join $width_text {, }]"
    puts $out $line
}

# List each kind of departure
proc write_segments {out title entries} {
    puts $out ""
    puts $out "$title: [llength $entries]"
    if {[llength $entries] == 0} {
        return
    }
    puts $out ""
    set sum 0.0
    foreach entry [lsort -real -decreasing -index 2 $entries] {
        lassign $entry name layer length width where pin kind
        set sum [expr {$sum + $length}]
        puts $out [format "  %-44s %-6s %-7s %8.2f um  %.2f um wide  %s  next to %s" $name $kind $layer $length $width $where $pin]
    }
    puts $out [format "  total %.2f um" $sum]
}

puts $out ""
puts $out "Departures from the trunk rule"
puts $out ""
puts $out "Rule in the database: [expr {[llength $rule_problems] ? [join $rule_problems {, }] : "as its file"}]"
puts $out ""
puts $out "Nets without $rule_name: [llength $without_rule]"
foreach entry $without_rule {
    puts $out "  [lindex $entry 0] (rule [lindex $entry 1])"
}
puts $out ""
puts $out "Nets without routing: [llength $unrouted]"
foreach name $unrouted {
    puts $out "  $name"
}
write_segments $out "Wire on other layers, away from pins" $away
write_segments $out "Wire narrower than the rule on [join $trunk_layers { and }]" $narrow
write_segments $out [format "Pin access on other layers (both ends within %.1f um of one pin)" $pin_reach_um] $access
puts $out ""
puts $out "Patches on other layers: [llength $patches]"
puts $out "These are minimum-area metal at via landings. They are listed but not counted as departures."
foreach entry $patches {
    lassign $entry name layer where pin
    puts $out "  $name $layer $where next to $pin"
}

# Sum up
set access_length 0.0
foreach entry $access {
    set access_length [expr {$access_length + [lindex $entry 2]}]
}
set away_length 0.0
foreach entry $away {
    set away_length [expr {$away_length + [lindex $entry 2]}]
}
set on_dummy 0
foreach entry [concat $away $narrow $access] {
    if {[lindex $entry 6] eq "dummy"} {
        incr on_dummy
    }
}
set departures [expr {[llength $rule_problems] + [llength $without_rule] + [llength $unrouted] + [llength $away] \
    + [llength $narrow] + [llength $access]}]
set verdict [expr {$departures ? "FAIL" : "PASS"}]
set summary [format "%s: %d trunk nets (%d with dummy loads only), %.1f um routed, %.1f%% on %s; %d departures: %d rule, %d without rule, %d unrouted, %d on other layers (%.1f um), %d narrow, %d pin access (%.1f um), %d of these wires on dummy-load nets; %d patches" \
    $verdict [llength $trunks] $dummy_nets $total_length [expr {$total_length > 0 ? 100.0 * $trunk_length / $total_length : 0.0}] \
    [join $trunk_layers /] $departures [llength $rule_problems] [llength $without_rule] [llength $unrouted] \
    [llength $away] $away_length [llength $narrow] [llength $access] $access_length $on_dummy [llength $patches]]
puts $out ""
puts $out $summary
close $out
puts "trunk_report: $level: wrote $report_file"
puts "trunk_report: $level: $summary"
if {$departures} {
    exit 1
}
