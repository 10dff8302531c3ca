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
file delete -force $report_file
if {![file readable $odb]} {
    error "trunk_report: no file $odb"
}

# A lower-layer wire with both ends this close to one tree-cell pin or clock
# port of its net is pin access
set pin_reach_um 2.0

# Take trunk_nets from the flow
if {![file readable $root/flow/common/trunk_nets.tcl]} {
    error "trunk_report: no flow/common/trunk_nets.tcl"
}
source $root/flow/common/trunk_nets.tcl
if {[info procs ::trunk_nets] eq ""} {
    error "trunk_report: flow/common/trunk_nets.tcl defines no trunk_nets"
}

# Take the clock ports from the environment or the level's flow settings
if {![info exists ::env(TREE_CLOCK_PORTS)] || $::env(TREE_CLOCK_PORTS) eq ""} {
    if {![file readable $config]} {
        error "trunk_report: no file $config"
    }
    set handle [open $config]
    set settings [read $handle]
    close $handle
    if {![regexp -line {^export\s+TREE_CLOCK_PORTS\s*\??=\s*(.*)$} $settings -> ports]
            || [string trim $ports] eq ""} {
        error "trunk_report: no TREE_CLOCK_PORTS in the environment or in $config"
    }
    set ::env(TREE_CLOCK_PORTS) [string trim $ports]
}
set clock_ports $::env(TREE_CLOCK_PORTS)

# Take the hardened blocks with trees of their own from the environment or
# the level's flow settings. A level without them sets none.
if {![info exists ::env(TREE_BLOCKS)]} {
    if {![file readable $config]} {
        error "trunk_report: no file $config"
    }
    set handle [open $config]
    set settings [read $handle]
    close $handle
    if {[regexp -line {^export\s+TREE_BLOCKS\s*\??=\s*(.*)$} $settings -> masters]} {
        set ::env(TREE_BLOCKS) [string trim $masters]
    }
}
set tree_blocks [expr {[info exists ::env(TREE_BLOCKS)] ? $::env(TREE_BLOCKS) : ""}]

# Load the routed layout
puts "trunk_report: $level: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pin_reach [expr {$pin_reach_um * $dbu}]

# Read the rule's name, widths and spacings from its file
set rule_file $root/flow/longlife_ndr.tcl
set handle [open $rule_file]
set rule_text [read $handle]
close $handle
if {![regexp {create_ndr\s+-name\s+(\S+)} $rule_text -> rule_name]
        || ![regexp {\s-width\s+\{([^\}]*)\}} $rule_text -> rule_widths]
        || ![regexp {\s-spacing\s+\{([^\}]*)\}} $rule_text -> rule_spacings]} {
    error "trunk_report: no create_ndr with -name, -width and -spacing in $rule_file"
}
foreach values [list $rule_widths $rule_spacings] {
    if {[llength $values] == 0 || [llength $values] % 2} {
        error "trunk_report: cannot read the layer values {$values} in $rule_file"
    }
    foreach {layer_name value} $values {
        if {[$tech findLayer $layer_name] eq "NULL" || ![string is double -strict $value]} {
            error "trunk_report: cannot read the layer values {$values} in $rule_file"
        }
    }
}
puts "trunk_report: $level: rule $rule_name, widths $rule_widths um, spacings $rule_spacings um"

# Check that the database carries the rule, then take the trunk layers and
# tree cells from the rule file, which creates nothing once the rule exists
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
    error "trunk_report: the database has no rule $rule_name"
}
source $rule_file
if {![info exists ::longlife_trunk_layers] || ![info exists ::longlife_tree_cells]} {
    error "trunk_report: $rule_file sets no trunk layers or tree cells"
}
set trunk_layers $::longlife_trunk_layers

# Check the rule against twice the kit's minimum width and spacing
set rule_problems {}
set spacing_needed {}
foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![dict exists $rule_widths $layer_name] || ![dict exists $rule_spacings $layer_name]} {
        error "trunk_report: $rule_file gives no width and spacing on trunk layer $layer_name"
    }
    dict set spacing_needed $layer_name [expr {2 * [$layer getSpacing]}]
    set width_file [expr {round([dict get $rule_widths $layer_name] * $dbu)}]
    set spacing_file [expr {round([dict get $rule_spacings $layer_name] * $dbu)}]
    if {$width_file < 2 * [$layer getWidth] || $spacing_file < 2 * [$layer getSpacing]} {
        lappend rule_problems [format "%s in %s is under twice the kit's minimum on %s" \
            $rule_name [file tail $rule_file] $layer_name]
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        lappend rule_problems "$rule_name has no values on $layer_name"
        continue
    }
    if {[$layer_rule getWidth] < $width_file} {
        lappend rule_problems [format "%s is %.3f um wide on %s, not %.3f um" $rule_name \
            [expr {[$layer_rule getWidth] / $dbu}] $layer_name [expr {$width_file / $dbu}]]
    }
    if {[$layer_rule getSpacing] < $spacing_file} {
        lappend rule_problems [format "%s has %.3f um spacing on %s, not %.3f um" $rule_name \
            [expr {[$layer_rule getSpacing] / $dbu}] $layer_name [expr {$spacing_file / $dbu}]]
    }
}

# List the routing layers below the trunk layers
set trunk_levels {}
foreach layer_name $trunk_layers {
    lappend trunk_levels [[$tech findLayer $layer_name] getRoutingLevel]
}
set lowest_trunk [tcl::mathfunc::min {*}$trunk_levels]
set lower_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_trunk} {
        lappend lower_layers [$layer getName]
    }
}

# Find the trunk nets
set trunks [::trunk_nets $block]
if {[llength $trunks] == 0} {
    error "trunk_report: $level has no trunk net from $clock_ports"
}
set trunk_names {}
foreach net $trunks {
    dict set trunk_names [$net getName] 1
}
puts "trunk_report: $level: [llength $trunks] trunk nets from $clock_ports"

# Find the clock pins of the blocks in TREE_BLOCKS by a walk of their own
# from the clock ports through every tree cell, so that a feed that
# trunk_nets leaves out is listed as a departure
proc is_tree_block {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] && [$master getName] in $::tree_blocks}]
}
set block_insts {}
foreach inst [$block getInsts] {
    if {[is_tree_block $inst]} {
        lappend block_insts $inst
    }
}
foreach master_name $tree_blocks {
    if {![llength [lsearch -all -exact [lmap inst $block_insts {[$inst getMaster] getName}] $master_name]]} {
        error "trunk_report: TREE_BLOCKS names $master_name, of which $level has no instance"
    }
}
set feeds {}
set walked {}
set pending {}
foreach port $clock_ports {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $walked [$net getName]]} continue
    dict set walked [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_tree_block $inst]} {
            lappend feeds [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName] [$inst getName] $iterm]
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ni $::longlife_tree_cells} continue
        if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
            }
        }
    }
}
set unfed {}
foreach inst $block_insts {
    if {[lsearch -exact -index 2 $feeds [$inst getName]] < 0} {
        lappend unfed [$inst getName]
    }
}
set off_trunk {}
foreach feed $feeds {
    if {![dict exists $trunk_names [lindex $feed 1]]} {
        lappend off_trunk $feed
    }
}
puts "trunk_report: $level: [llength $feeds] clock pins of [llength $block_insts] blocks in TREE_BLOCKS, [llength $off_trunk] of them off the trunks"

# Find the pin of a net nearest to both ends of a segment, and its distance
# from the farther end
proc nearest_pin {pins x0 y0 x1 y1} {
    set best [list "" inf]
    foreach {name left bottom right top} $pins {
        set far 0.0
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            set far [expr {max($far, hypot(max(0, $left - $x, $x - $right), max(0, $bottom - $y, $y - $top)))}]
        }
        if {$far < [lindex $best 1]} {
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
set away_vias {}
set vias_on_away 0
set narrow {}
set access {}
set access_vias 0
set total_length 0.0
set trunk_length 0.0
set layers_seen {}

foreach net $trunks {
    set name [$net getName]

    # Collect the net's pins, its driver and its tree cell loads. A tree
    # cell whose output drives nothing is a dummy load that the tree builder
    # added for balance. Only the pins of tree cells, blocks in TREE_BLOCKS
    # and antenna diodes, and clock ports, can take pin access.
    set pins {}
    set block_pins {}
    set has_block_pin 0
    set driver ""
    set loads 0
    set tree_loads 0
    set dummy_loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set tree_cell [expr {[[$inst getMaster] getName] in $::longlife_tree_cells}]
        set block_pin [expr {[$iterm getIoType] eq "INPUT" && [is_tree_block $inst]}]
        if {$tree_cell || $block_pin || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            set box [$iterm getBBox]
            lappend pins $pin_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        if {$block_pin} {
            set has_block_pin 1
            lappend block_pins $pin_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $pin_name
            continue
        }
        incr loads
        if {$tree_cell} {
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
    if {$has_block_pin} {
        set kind "feed"
    }
    if {$kind eq "dummy"} {
        incr dummy_nets
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend pins [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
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
    set away_segments {}
    set via_candidates {}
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
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                if {$previous eq "" || ($bottom in $trunk_layers && $top in $trunk_layers)} continue

                # Take a via that reaches below the trunk layers as pin access
                # near a pin, and any other as a departure
                lassign $previous x y
                lassign [nearest_pin $pins $x $y $x $y] pin far
                set where [format "(%.2f %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]]
                if {$bottom in $lower_layers && $far <= $pin_reach} {
                    incr access_vias
                } else {
                    lappend via_candidates $x $y [list $name "[$via getName] ($bottom to $top)" $where $pin $far]
                }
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
                        set where [format "(%.2f %.2f) to (%.2f %.2f)" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
                        set entry [list $name $layer_name $length $width $where $pin $kind]
                        if {$layer_name in $trunk_layers} {
                            set trunk_length [expr {$trunk_length + $length}]
                            # A block's clock pin is narrower than the rule, so the
                            # router lands on it at the pin's width
                            if {round($width * $dbu) < round([dict get $rule_widths $layer_name] * $dbu)} {
                                lassign [nearest_pin $block_pins $x0 $y0 $x1 $y1] block_pin block_far
                                if {$block_pin ne "" && $block_far <= $pin_reach} {
                                    lappend access $entry
                                } else {
                                    lappend narrow $entry
                                }
                            }
                        } elseif {$layer_name in $lower_layers && $far <= $pin_reach} {
                            lappend access $entry
                        } else {
                            lappend away $entry
                            lappend away_segments $x0 $y0 $x1 $y1
                        }
                    }
                }
                set previous $point
            }
            RECT {
                if {$previous eq ""} {
                    error "trunk_report: net $name has a patch before any point"
                }

                # Take a landing pad below the trunk layers as pin access near
                # a pin, and any other off the trunk layers as a departure
                set layer_name [$layer getName]
                if {$layer_name ni $trunk_layers} {
                    lassign $previous x y
                    lassign [nearest_pin $pins $x $y $x $y] pin far
                    if {$layer_name in $lower_layers && $far <= $pin_reach} {
                        incr access_vias
                    } else {
                        lappend via_candidates $x $y [list $name "pad on $layer_name" \
                            [format "(%.2f %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]] $pin $far]
                    }
                }
            }
        }
        if {$opcode eq "END_DECODE"} break
    }

    # Count a via or pad on a wire that is already a departure with that wire
    foreach {x y entry} $via_candidates {
        set on_wire 0
        foreach {x0 y0 x1 y1} $away_segments {
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                set on_wire 1
                break
            }
        }
        if {$on_wire} {
            incr vias_on_away
        } else {
            lappend away_vias $entry
        }
    }
    lappend rows [list $name $driver $loads $kind $net_rule_name $lengths $widths]
}
puts "trunk_report: $level: walked the trunk wiring, [llength $away] wires away from pins, [llength $access] at pins"

# Spacing on the trunk layers
#
# Every trunk shape (wire, via landing, patch) is put in a bucket grid with
# a margin, and every other shape on the same layer is then looked up in
# it. The margin is twice the rule spacing, so the closest distances are
# exact up to there.

# List the boxes of a via on the trunk layers, offset from its origin
set via_cache {}
proc via_boxes {via} {
    if {![dict exists $::via_cache $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $::trunk_layers} {
                lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set ::via_cache $via $boxes
    }
    return [dict get $::via_cache $via]
}

# List the routed shapes of a net on the trunk layers, with the patches'
# extents read from the encoded wire by the flow's own procedure
if {![file readable $root/flow/common/trunk_hold.tcl]} {
    error "trunk_report: no flow/common/trunk_hold.tcl"
}
set ::env(PROJECT_DIR) $root
source $root/flow/common/trunk_hold.tcl
proc net_shapes {net} {
    set shapes {}
    foreach {kind object x0 y0 x1 y1} [::wire_shapes $net] {
        if {$kind eq "via" || [$object getName] ni $::trunk_layers} continue
        lappend shapes [$object getName] $x0 $y0 $x1 $y1 [expr {$kind eq "landing" ? "via" : "wire"}]
    }
    return $shapes
}

# Fill the grid with the trunk shapes
set search [expr {2 * [tcl::mathfunc::max {*}[dict values $spacing_needed]]}]
set bucket [expr {round(5.0 * $dbu)}]
array set grid {}
array set trunk_shape {}
array set nearest {}
set shape_count 0
foreach net $trunks {
    set name [$net getName]
    foreach {layer x0 y0 x1 y1 shape_kind} [net_shapes $net] {
        set trunk_shape($shape_count) [list $name $layer $x0 $y0 $x1 $y1 $shape_kind]
        set nearest($shape_count) [list inf ""]
        for {set ix [expr {($x0 - $search) / $bucket}]} {$ix <= ($x1 + $search) / $bucket} {incr ix} {
            for {set iy [expr {($y0 - $search) / $bucket}]} {$iy <= ($y1 + $search) / $bucket} {incr iy} {
                lappend grid($layer,$ix,$iy) $shape_count
            }
        }
        incr shape_count
    }
}
puts "trunk_report: $level: $shape_count trunk shapes on [join $trunk_layers { and }], measuring spacing"

# Cut a window out of a box, as up to four boxes
proc cut_window {box window} {
    lassign $box left bottom right top
    lassign $window wx0 wy0 wx1 wy1
    if {$wx0 >= $right || $wx1 <= $left || $wy0 >= $top || $wy1 <= $bottom} {
        return [list $box]
    }
    set pieces {}
    if {$bottom < $wy0} {
        lappend pieces [list $left $bottom $right $wy0]
    }
    if {$top > $wy1} {
        lappend pieces [list $left $wy1 $right $top]
    }
    set y0 [expr {max($bottom, $wy0)}]
    set y1 [expr {min($top, $wy1)}]
    if {$left < $wx0} {
        lappend pieces [list $left $y0 $wx0 $y1]
    }
    if {$right > $wx1} {
        lappend pieces [list $wx1 $y0 $right $y1]
    }
    return $pieces
}

# Measure one shape of another net or object against the trunk shapes near
# it. A pair of trunk nets is listed once, under the net with the earlier
# name. The obstruction of a block in TREE_BLOCKS surrounds its clock pin,
# so the feed's shapes are measured to it only outside a window of the pin
# reach around that pin (windows: a list of net and window box).
array set close {}
proc measure {layer net label x0 y0 x1 y1 {windows {}}} {
    upvar #0 grid grid trunk_shape trunk_shape nearest nearest close close
    set step $::bucket
    set other_trunk [dict exists $::trunk_names $net]
    for {set ix [expr {$x0 / $step}]} {$ix <= $x1 / $step} {incr ix} {
        for {set iy [expr {$y0 / $step}]} {$iy <= $y1 / $step} {incr iy} {
            if {![info exists grid($layer,$ix,$iy)]} continue
            foreach index $grid($layer,$ix,$iy) {
                lassign $trunk_shape($index) trunk_net - left bottom right top
                if {$trunk_net eq $net} continue
                set pieces [list [list $left $bottom $right $top]]
                foreach {window_net window} $windows {
                    if {$window_net ne $trunk_net} continue
                    set cut {}
                    foreach piece $pieces {
                        lappend cut {*}[cut_window $piece $window]
                    }
                    set pieces $cut
                }
                if {![llength $pieces]} continue
                set distance inf
                foreach piece $pieces {
                    lassign $piece left bottom right top
                    set dx [expr {max(0, $left - $x1, $x0 - $right)}]
                    set dy [expr {max(0, $bottom - $y1, $y0 - $top)}]
                    set distance [expr {min($distance, hypot($dx, $dy))}]
                }
                if {$distance < [lindex $nearest($index) 0]} {
                    set nearest($index) [list $distance $label]
                }
                if {$distance >= [dict get $::spacing_needed $layer]
                        || ($other_trunk && [string compare $net $trunk_net] < 0)} continue

                # Keep one entry for each pair of objects at one place
                lassign $trunk_shape($index) - - left bottom right top
                set where [format "(%.2f %.2f)" [expr {(max($x0, $left) + min($x1, $right)) / 2 / $::dbu}] \
                    [expr {(max($y0, $bottom) + min($y1, $top)) / 2 / $::dbu}]]
                set key [list $trunk_net $layer $label $where]
                if {![info exists close($key)] || $distance < [lindex $close($key) 0]} {
                    set close($key) [list $distance [lindex $trunk_shape($index) 6]]
                }
            }
        }
    }
}

# Measure the routed wires and vias of every net
set measured 0
foreach net [$block getNets] {
    set name [$net getName]
    foreach {layer x0 y0 x1 y1 shape_kind} [net_shapes $net] {
        measure $layer $name $name $x0 $y0 $x1 $y1
        incr measured
    }
}
puts "trunk_report: $level: measured $measured routed shapes"

# Measure the special wiring of the supply nets
set special 0
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach {layer x0 y0 x1 y1} [via_boxes $via] {
                    measure $layer $name $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
                    incr special
                }
            } elseif {[[$box getTechLayer] getName] in $trunk_layers} {
                measure [[$box getTechLayer] getName] $name $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr special
            }
        }
    }
}
puts "trunk_report: $level: measured $special special wiring shapes"

# Map a master box into the block by the instance's orientation and origin
proc place_box {orient origin_x origin_y x0 y0 x1 y1} {
    switch -- $orient {
        R0 {set box [list $x0 $y0 $x1 $y1]}
        R90 {set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
        R180 {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
        R270 {set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
        MY {set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]}
        MYR90 {set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]]}
        MX {set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]]}
        MXR90 {set box [list $y0 $x0 $y1 $x1]}
        default {error "trunk_report: unknown orientation $orient"}
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $origin_x}] [expr {$y0 + $origin_y}] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}]]
}

# Collect the pin and obstruction boxes of each master on the trunk layers
set master_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $master_boxes $master_name]} continue
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
                    lappend boxes [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
            lappend boxes "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict set master_boxes $master_name $boxes
}

# Measure the pins and obstructions of cells and macros
set object_count 0
foreach inst [$block getInsts] {
    set boxes [dict get $master_boxes [[$inst getMaster] getName]]
    if {![llength $boxes]} continue
    set orient [$inst getOrient]
    lassign [$inst getOrigin] origin_x origin_y
    set inst_name [$inst getName]
    set windows {}
    if {[is_tree_block $inst]} {
        foreach feed $feeds {
            lassign $feed - feed_net feed_inst iterm
            if {$feed_inst ne $inst_name} continue
            set box [$iterm getBBox]
            lappend windows $feed_net [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
                [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
        }
    }
    foreach {pin layer x0 y0 x1 y1} $boxes {
        set net ""
        if {$pin eq ""} {
            set label "obstruction of $inst_name"
        } else {
            set label "pin $inst_name/$pin"
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net [[$iterm getNet] getName]
            }
        }
        measure $layer $net $label {*}[place_box $orient $origin_x $origin_y $x0 $y0 $x1 $y1] \
            [expr {$pin eq "" ? $windows : {}}]
        incr object_count
    }
}

# Measure the level's own pins and blockages
foreach bterm [$block getBTerms] {
    set net [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $trunk_layers} {
                measure $layer $net "port [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr object_count
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $trunk_layers} {
        measure $layer "" "blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr object_count
    }
}
puts "trunk_report: $level: measured $object_count pin, obstruction and blockage shapes"

# Find the closest distance on each layer, for wires and via landings apart
set worst {}
foreach layer $trunk_layers {
    foreach shape_kind {wire via} {
        dict set worst $layer $shape_kind [list inf "" ""]
    }
    dict set worst $layer shapes 0
    dict set worst $layer closer 0
}
for {set index 0} {$index < $shape_count} {incr index} {
    lassign $trunk_shape($index) - layer - - - - shape_kind
    set distance [lindex $nearest($index) 0]
    dict set worst $layer shapes [expr {[dict get $worst $layer shapes] + 1}]
    if {$distance < [dict get $spacing_needed $layer]} {
        dict set worst $layer closer [expr {[dict get $worst $layer closer] + 1}]
    }
    if {$distance < [lindex [dict get $worst $layer $shape_kind] 0]} {
        dict set worst $layer $shape_kind [list {*}$nearest($index) $index]
    }
}
set spacing_list {}
foreach key [array names close] {
    lassign $key trunk_net layer label where
    lassign $close($key) distance shape_kind
    lappend spacing_list [list $trunk_net $shape_kind $layer $label $where [expr {$distance / $dbu}]]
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
puts $out "Rule: $rule_name, widths $rule_widths um, spacings $rule_spacings um, trunk layers [join $trunk_layers { and }]"
puts $out "Clock ports: $clock_ports"
puts $out [format "Trunk nets: %d, %d of them with dummy loads only, routed length %.1f um, %.1f um on %s" \
    [llength $trunks] $dummy_nets $total_length $trunk_length [join $trunk_layers { and }]]
puts $out ""
puts $out "Trunk nets"
puts $out ""
puts $out "A net of kind dummy drives tree cells only through dummy loads, whose outputs are unconnected. A net of kind feed drives the clock pin of a block in TREE_BLOCKS."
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

# Sum a net's routed wire by layer
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    $::decoder begin $wire
    set layer ""
    set previous ""
    while {1} {
        set opcode [dict get $::opcodes [$::decoder next]]
        switch -- $opcode {
            PATH - SHORT - VWIRE {
                set layer [[$::decoder getLayer] getName]
                set previous ""
            }
            JUNCTION {
                set layer [[$::decoder getLayer] getName]
                set point [$wire getCoord [$::decoder getJunctionValue]]
                set previous [list [$point getX] [$point getY]]
            }
            VIA - TECH_VIA {
                set layer [[$::decoder getLayer] getName]
            }
            POINT - POINT_EXT {
                set point [lrange [expr {$opcode eq "POINT" ? [$::decoder getPoint] : [$::decoder getPoint_ext]}] 0 1]
                if {$previous ne ""} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
                    dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
                }
                set previous $point
            }
        }
        if {$opcode eq "END_DECODE"} break
    }
    return $lengths
}

# Count the departures listed against one net
proc net_departures {name} {
    set count 0
    foreach entries [list $::away $::away_vias $::narrow $::without_rule] {
        incr count [llength [lsearch -all -exact -index 0 $entries $name]]
    }
    incr count [llength [lsearch -all -exact $::unrouted $name]]
    foreach entry $::spacing_list {
        if {[lindex $entry 0] eq $name || [lindex $entry 3] eq $name} {
            incr count
        }
    }
    return $count
}

# List the clock feeds of the blocks in TREE_BLOCKS
puts $out ""
puts $out "Block clock feeds"
puts $out ""
if {![llength $tree_blocks]} {
    puts $out "$level has no block with a clock tree of its own (TREE_BLOCKS is not set)."
} else {
    puts $out "The clock pin of a block in TREE_BLOCKS ([join $tree_blocks {, }]) is a tree stage, so the net that feeds it is a trunk net."
    puts $out [format "%d blocks, %d clock pins found from %s, %d of them on trunk nets." \
        [llength $block_insts] [llength $feeds] $clock_ports [expr {[llength $feeds] - [llength $off_trunk]}]]
    puts $out ""
    set feed_layers {}
    foreach feed $feeds {
        dict for {layer length} [layer_lengths [$block findNet [lindex $feed 1]]] {
            dict set feed_layers $layer 1
        }
    }
    set feed_order {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [dict exists $feed_layers [$layer getName]]} {
            lappend feed_order [$layer getName]
        }
    }
    set header [format "%-24s %-36s %-6s %-15s %9s" pin net trunk rule length]
    foreach layer $feed_order {
        append header [format " %9s" $layer]
    }
    append header "  departures"
    puts $out $header
    foreach feed [lsort -index 0 $feeds] {
        lassign $feed pin name
        set net [$block findNet $name]
        set lengths [layer_lengths $net]
        set net_rule [$net getNonDefaultRule]
        set on_trunk [dict exists $trunk_names $name]
        set line [format "%-24s %-36s %-6s %-15s %9.1f" $pin $name [expr {$on_trunk ? "yes" : "no"}] \
            [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}] [tcl::mathop::+ 0.0 {*}[dict values $lengths]]]
        foreach layer $feed_order {
            append line [format " %9.1f" [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
        }
        if {$on_trunk} {
            append line "  [net_departures $name]"
        } else {
            append line "  off the trunks"
        }
        puts $out $line
    }
}

# List wire segments with their lengths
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
        puts $out [format "  %-44s %-6s %-9s %8.2f um  %.2f um wide  %s  nearest pin %s" $name $kind $layer $length $width $where $pin]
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
puts $out ""
puts $out "Block clock pins on nets that are not trunk nets: [llength $off_trunk]"
foreach feed $off_trunk {
    puts $out "  [lindex $feed 0] on [lindex $feed 1]"
}
puts $out ""
puts $out "Blocks in TREE_BLOCKS with no clock pin reached from $clock_ports: [llength $unfed]"
foreach name $unfed {
    puts $out "  $name"
}
write_segments $out "Wire on other layers, away from pins" $away
puts $out ""
puts $out "Vias and landing pads off the trunk layers, away from pins and from the wires above: [llength $away_vias]"
puts $out "The $vias_on_away vias and pads on those wires are counted with them."
foreach entry [lsort -real -decreasing -index 4 $away_vias] {
    lassign $entry name what where pin far
    puts $out [format "  %-44s %-36s %s  %.2f um from %s" $name $what $where [expr {$far / $dbu}] $pin]
}
write_segments $out "Wire narrower than the rule on [join $trunk_layers { and }]" $narrow

puts $out ""
puts $out [format "Spacing under twice the minimum on %s: %d" [join $trunk_layers { and }] [llength $spacing_list]]
puts $out ""
puts $out [format "Every trunk wire, via landing and patch is measured to the nearest shape of another net or object on its layer, up to %.2f um." [expr {$search / $dbu}]]
puts $out ""
puts $out [format "  %-7s %8s %7s %7s  %-10s %-10s  %s" layer needed shapes closer wire via closest]
foreach layer $trunk_layers {
    set closest {}
    set closest_distance inf
    foreach shape_kind {wire via} {
        lassign [dict get $worst $layer $shape_kind] distance label index
        if {$label eq ""} {
            set text($shape_kind) "none"
            continue
        }
        set text($shape_kind) [format "%.3f um" [expr {$distance / $dbu}]]
        if {$distance < $closest_distance} {
            set closest_distance $distance
            lassign $trunk_shape($index) trunk_net - x0 y0 x1 y1
            set closest [format "%s %s at (%.2f %.2f) to %s" $trunk_net $shape_kind \
                [expr {($x0 + $x1) / 2 / $dbu}] [expr {($y0 + $y1) / 2 / $dbu}] $label]
        }
    }
    puts $out [format "  %-7s %5.2f um %7d %7d  %-10s %-10s  %s" $layer [expr {[dict get $spacing_needed $layer] / $dbu}] \
        [dict get $worst $layer shapes] [dict get $worst $layer closer] $text(wire) $text(via) $closest]
}
puts $out ""
puts $out [format "A trunk shape with nothing within %.2f um is shown as none." [expr {$search / $dbu}]]
if {[llength $spacing_list]} {
    puts $out ""
    foreach entry [lsort -real -increasing -index 5 $spacing_list] {
        lassign $entry trunk_net shape_kind layer label where distance
        puts $out [format "  %-44s %-4s %-7s %.3f um  %s  to %s" $trunk_net $shape_kind $layer $distance $where $label]
    }
}

puts $out ""
puts $out "Pin access"
puts $out ""
puts $out [format "Wire on %s is pin access where both its ends lie within %.1f um of one tree-cell pin, block clock pin or clock port of its net, and so are the vias and landing pads of a stack down to such a pin. Wire on %s narrower than the rule is pin access where both its ends lie within %.1f um of a block clock pin of its net, which is narrower than the rule. They are allowed and listed here." \
    [join $lower_layers {, }] $pin_reach_um [join $trunk_layers { or }] $pin_reach_um]
write_segments $out "Pin access wires" $access
puts $out ""
puts $out "Pin access vias and landing pads: $access_vias"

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
foreach entry [concat $away $narrow] {
    if {[lindex $entry 6] eq "dummy"} {
        incr on_dummy
    }
}
set worst_text {}
foreach layer $trunk_layers {
    set distance [expr {min([lindex [dict get $worst $layer wire] 0], [lindex [dict get $worst $layer via] 0])}]
    lappend worst_text [expr {$distance == Inf ? "$layer none within [format %.2f [expr {$search / $dbu}]] um" \
        : [format "%s %.3f um" $layer [expr {$distance / $dbu}]]}]
}
set departures [expr {[llength $rule_problems] + [llength $without_rule] + [llength $unrouted] + [llength $away] \
    + [llength $away_vias] + [llength $narrow] + [llength $spacing_list] + [llength $off_trunk] + [llength $unfed]}]
set verdict [expr {$departures ? "FAIL" : "PASS"}]
set summary [format "%s: %d trunk nets (%d with dummy loads only, %d feeding block clock pins), %.1f um routed, %.1f%% on %s, %d departures (%d rule, %d without rule, %d unrouted, %d block clock pins off the trunks, %d blocks without a feed, %d wires away from pins (%.1f um), %d vias or pads away from pins, %d narrow, %d spacing, %d of the wires on dummy-load nets), closest spacing %s, pin access allowed: %d wires (%.1f um), %d vias and pads" \
    $verdict [llength $trunks] $dummy_nets [expr {[llength $feeds] - [llength $off_trunk]}] $total_length \
    [expr {$total_length > 0 ? 100.0 * $trunk_length / $total_length : 0.0}] \
    [join $trunk_layers /] $departures [llength $rule_problems] [llength $without_rule] [llength $unrouted] \
    [llength $off_trunk] [llength $unfed] [llength $away] $away_length [llength $away_vias] [llength $narrow] [llength $spacing_list] $on_dummy \
    [join $worst_text {, }] [llength $access] $access_length $access_vias]
puts $out ""
puts $out $summary
close $out
puts "trunk_report: $level: wrote $report_file"
puts "trunk_report: $level: $summary"
if {$departures} {
    exit 1
}
