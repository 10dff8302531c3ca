# Clock trunks held out of the detailed router

source $::env(PROJECT_DIR)/flow/longlife_ndr.tcl
source $::env(PROJECT_DIR)/flow/common/trunk_nets.tcl

# List a routed net's shapes: each via, layer boxes of wire segments and
# patches (box), and layer boxes of the vias' metal (landing). The wire path iterator gives patches the size of
# the via's landing, so their extent is read from the encoded wire.
proc ::wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }

    # Take the patches' corners, in their order, from the encoding
    set patches {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }

    set opcodes {}
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        dict set opcodes [set odb::dbWireDecoder_$name] $name
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set previous ""
    set patch 0
    while {1} {
        set opcode [dict get $opcodes [$decoder next]]
        switch -- $opcode {
            PATH - SHORT - VWIRE - JUNCTION {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous ""
                if {$opcode eq "JUNCTION"} {
                    set point [$wire getCoord [$decoder getJunctionValue]]
                    set previous [list [$point getX] [$point getY] [expr {$width / 2}]]
                }
            }
            RULE {
                set width [[[$decoder getRule] getNonDefaultRule] getLayerRule $layer]
                set width [$width getWidth]
            }
            POINT - POINT_EXT {
                if {$opcode eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {$previous ne ""} {
                    lassign $previous x0 y0 extension0
                    set half [expr {$width / 2}]
                    if {$y0 == $y} {
                        lappend shapes box $layer [expr {min($x0, $x) - ($x0 < $x ? $extension0 : $extension)}] [expr {$y - $half}] \
                            [expr {max($x0, $x) + ($x0 < $x ? $extension : $extension0)}] [expr {$y + $half}]
                    } else {
                        lappend shapes box $layer [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $extension0 : $extension)}] \
                            [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $extension : $extension0)}]
                    }
                }
                set previous [list $x $y $extension]
            }
            VIA - TECH_VIA {
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                lappend shapes via $via $x $y 0 0
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
                    lappend shapes landing $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous [list $x $y [expr {$width / 2}]]
            }
            RECT {
                lassign [lindex $patches $patch] dx0 dy0 dx1 dy1
                incr patch
                lassign $previous x y
                lappend shapes box $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
            }
        }
        if {$opcode eq "END_DECODE"} break
    }
    if {$patch != [llength $patches]} {
        error "Trunks: [$net getName] has [llength $patches] patches in its encoding, $patch in its paths"
    }
    return $shapes
}

# Route the trunks alone, on the trunk layers, before any other net, and
# copy their wires in. With every other net in the router, it took the
# lower layers between nearby tree cells (70 wires away from pins in the
# partition, even with the trunks' global routes on Metal4 and Metal5).
proc ::route_trunks_first {block work threads} {
    set trunks_in $work/5_2_trunks_in.odb
    set trunks_out $work/5_2_trunks.odb
    file delete -force $trunks_out
    write_db $trunks_in
    exec env TRUNKS_IN=$trunks_in TRUNKS_OUT=$trunks_out TRUNKS_DRC=$work/5_2_trunks_drc.rpt \
        openroad -exit -no_init -threads $threads $::env(PROJECT_DIR)/flow/common/route_trunks.tcl \
        >@ stdout 2>@ stderr

    # Copy each trunk's wire from the routed copy, whose vias and pins
    # number as here
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $trunks_out
    set routed_block [[$routed getChip] getBlock]
    if {[llength [$routed_block getVias]] != [llength [$block getVias]]} {
        error "Trunks: the routed copy has vias of its own"
    }
    set copied 0
    foreach net [::trunk_nets $block] {
        set source [[$routed_block findNet [$net getName]] getWire]
        if {$source eq "NULL"} {
            error "Trunks: [$net getName] has no route"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net] append $source
        incr copied
    }
    odb::dbDatabase_destroy $routed
    file delete $trunks_in
    puts "Trunks: wires of $copied trunk nets copied in"
}

# Take the routed trunks out of the router's reach. Each trunk becomes a
# special net whose shapes are copied into special wires, which the router
# treats as fixed metal of that net, pins included. On the trunk layers the
# copies are widened by the rule's extra spacing, so that other nets keep
# 0.42 um from a trunk. The trunk's own wire and guides are set aside, and
# its tree cells are locked, since a moved cell would leave the wire
# behind. Obstructions in place of the shapes were tried first: the router
# then ran other nets over the tree cells' pins and held them to other
# rules near an obstruction, which left 22 shorts and spacing faults.
proc ::hold_trunks {block} {
    # Load the global routes into the global router now. The flow's check
    # for them after this hook reads the database's guides otherwise, and
    # the held trunks have none.
    if {![grt::have_routes]} {
        error "Trunks: the database has no global routes"
    }

    set tech [ord::get_db_tech]
    set rule [$block findNonDefaultRule longlife_trunk]
    set widen {}
    foreach layer_name $::longlife_trunk_layers {
        set layer [$tech findLayer $layer_name]
        set spacing [[$rule getLayerRule $layer] getSpacing]
        dict set widen $layer_name [expr {max(0, $spacing - [$layer getSpacing])}]
    }

    set ::held_trunks {}
    set ::held_cells {}
    foreach net [::trunk_nets $block] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "Trunks: [$net getName] has no route to hold"
        }

        # Copy the shapes into special wires, widened on the trunk layers
        set swire [odb::dbSWire_create $net ROUTED]
        foreach {kind object x0 y0 x1 y1} [::wire_shapes $net] {
            if {$kind eq "via"} {
                odb::dbSBox_create $swire $object $x0 $y0 NONE
                continue
            }
            set margin [expr {[dict exists $widen [$object getName]] ? [dict get $widen [$object getName]] : 0}]
            odb::dbSBox_create $swire $object [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}] NONE
        }

        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $::held_cells $inst]} continue
            dict set ::held_cells $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend ::held_trunks $net $wire $guides
    }

    # Clear the pins' access points. The router crashed writing its own over
    # those of an earlier run (signal 11 in dbITerm::setAccessPoint).
    set indices {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
        if {[$inst getPinAccessIdx] >= 0} {
            dict set indices [$inst getPinAccessIdx] 1
        }
    }
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            foreach index [dict keys $indices] {
                $master clearPinAccess $index
            }
        }
    }
    puts "Trunks: [expr {[llength $::held_trunks] / 3}] trunk nets held as special wires"
}

# Give the held trunks their wires back
proc ::release_trunks {} {
    foreach {net wire guides} $::held_trunks {
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "Trunks: the router gave held net [$net getName] a wire"
        }
        $wire attach $net

        # Give the guides back, since the global router loads the routes of
        # a later session only when every routed net has them
        foreach {layer via_layer box congested jumper to_term} [::reverse_guides $guides] {
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
    }
    dict for {inst status} $::held_cells {
        $inst setPlacementStatus $status
    }
    puts "Trunks: [expr {[llength $::held_trunks] / 3}] trunk nets released"
    set ::held_trunks {}
    set ::held_cells {}
}

# Reverse a list of guides, six fields each. A new guide goes to the head of
# its net's list, so they are made in reverse to keep their order.
proc ::reverse_guides {guides} {
    set reversed {}
    for {set index [expr {[llength $guides] - 6}]} {$index >= 0} {incr index -6} {
        lappend reversed {*}[lrange $guides $index [expr {$index + 5}]]
    }
    return $reversed
}

# Give every routed net without a guide (the trunks of a database routed
# before their guides were kept) guides from its wire, each box widened to
# whole global-routing cells
proc ::guides_from_wires {block} {
    set step 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            if {$step == 0 || $size < $step} {
                set step $size
            }
        }
        if {$step > 0} break
    }
    if {$step <= 0} {
        error "Trunks: no guide in the database to take the cell size from"
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL" || [llength [$net getGuides]]} continue
        foreach {kind object x0 y0 x1 y1} [::wire_shapes $net] {
            if {$kind eq "via"} continue
            set box [odb::Rect]
            $box init [expr {$x0 / $step * $step}] [expr {$y0 / $step * $step}] \
                [expr {($x1 + $step - 1) / $step * $step}] [expr {($y1 + $step - 1) / $step * $step}]
            odb::dbGuide_create $net $object $object $box 0
        }
        incr count
    }
    puts "Trunks: guides made from the wires of $count nets"
}
