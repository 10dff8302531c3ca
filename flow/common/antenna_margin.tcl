# Antenna repair margin

# Repair every antenna ratio to within the margin below the kit's limit.
# The flow calls repair_antennas without a margin, and gates that the router
# read at 197.9 read up to 203.6 in the kit's deck once driver credit was
# left out. The placer takes decaps for filler and legalizes the new diodes
# over them, so the decaps under a diode are taken out.
if {[info commands ::kit_repair_antennas] eq ""} {
    rename ::repair_antennas ::kit_repair_antennas
    proc ::repair_antennas {args} {
        set found [::kit_repair_antennas {*}$args -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]
        if {[info commands ::remove_covered_decaps] ne ""} {
            ::remove_covered_decaps
        }
        return $found
    }
}

# Ratios of a routed database, read from the router's own check of its
# wires. The flow's repair judges the global routes and, on a routed
# database, found no gate over even half the ratio, so gates that detailed
# routing leaves near the ratio are found here instead. Returns a list of
# {net pin layer value required} for every ratio with a limit.
proc ::antenna_report_ratios {} {
    set channel [file tempfile path antenna_margin.rpt]
    close $channel
    check_antennas -verbose -report_file $path
    set report [open $path]
    set ratios {}
    set net ""
    set pin ""
    set layer ""
    set value ""
    set lines 0
    while {[gets $report line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        incr lines
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^Pin: +(\S+) \(\S+\)$} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^Layer: (\S+)$} $line -> layer]} {
            set value ""
        } elseif {[regexp {^(Partial|Cumulative) area ratio: +([0-9.]+)$} $line -> - value]} {
        } elseif {[regexp {^Required ratio: +([0-9.]+) \((Gate|Side|Cumulative|Cumulative side) area\)} $line -> required]} {
            if {$net eq "" || $pin eq "" || $layer eq "" || $value eq ""} {
                close $report
                error "Antenna margin: a ratio without its net, pin, layer or value: $line"
            }
            if {$required > 0} {
                lappend ratios [list $net $pin $layer $value $required]
            }
            set value ""
        } else {
            close $report
            error "Antenna margin: unparsed line of the router's antenna report: $line"
        }
    }
    close $report
    file delete $path
    if {$lines == 0} {
        error "Antenna margin: the router's antenna report is empty"
    }
    return $ratios
}

# Pins whose ratio stands over the margin below its limit, as a dict of
# pin name to net name
proc ::antenna_margin_pins {} {
    set keep [expr {1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0}]
    set pins [dict create]
    foreach ratio [::antenna_report_ratios] {
        lassign $ratio net pin layer value required
        if {$value > $keep * $required} {
            dict set pins $pin $net
        }
    }
    return $pins
}

# Put a diode beside each gate over the margin, in place of the nearest
# decap, for the next route to join to the net's wires, which stay. With the
# wires of the 34 nets taken out as well, the ECO route of a top stalled for
# over 20 minutes at 12 violations; with them kept it ended clean in 12.
# Run between global_route -start_incremental and -end_incremental.
# The clock trunks are checked and given their diodes when they are routed
# alone, before they are held (::trunk_margin_pins), and are skipped here.
# Returns the number of diodes.
proc ::insert_margin_diodes {} {
    set block [ord::get_db_block]
    set trunks [dict create]
    if {[info commands ::trunk_nets] ne ""} {
        foreach net [::trunk_nets $block] {
            dict set trunks [string map {\\ {}} [$net getName]] 1
        }
    }
    set pins [dict create]
    dict for {pin_name net_name} [::antenna_margin_pins] {
        if {[dict exists $trunks [string map {\\ {}} $net_name]]} {
            puts "Antenna margin: $pin_name is on the clock trunk $net_name, whose route is held; no diode"
            continue
        }
        dict set pins $pin_name $net_name
    }
    return [::place_margin_diodes $block $pins]
}

# The gates on the clock trunks over the margin, read from the router's
# check of the trunks' wires while no other net is routed, as a dict of pin
# name to net name. Prints what the check read, and stops where it read no
# trunk, so that no count stands for a check that did not run.
proc ::trunk_margin_pins {block} {
    set trunks [dict create]
    foreach net [::trunk_nets $block] {
        dict set trunks [string map {\\ {}} [$net getName]] 1
    }
    set keep [expr {1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0}]
    set pins [dict create]
    set nets [dict create]
    set over [dict create]
    set worst 0.0
    set worst_pin ""
    foreach ratio [::antenna_report_ratios] {
        lassign $ratio net pin layer value required
        if {![dict exists $trunks [string map {\\ {}} $net]]} continue
        dict set pins $pin 1
        dict set nets [string map {\\ {}} $net] 1
        set share [expr {100.0 * $value / $required}]
        if {$share > $worst} {
            set worst $share
            set worst_pin "$pin on $layer"
        }
        if {$value > $keep * $required} {
            dict set over $pin $net
        }
    }
    if {[dict size $trunks] && ![dict size $nets]} {
        error "Trunk antennas: the router's check read none of the [dict size $trunks] trunk nets"
    }
    puts [format "Trunk antennas: the router's check read %d gate pins on %d of %d trunk nets, worst %.1f%% of its ratio (%s), %d over %.0f%%" \
        [dict size $pins] [dict size $nets] [dict size $trunks] $worst $worst_pin [dict size $over] [expr {100.0 * $keep}]]
    return $over
}

# Put a diode beside each pin of a dict of pin name to net name, in place of
# the decap nearest to it. Returns the number of diodes.
proc ::place_margin_diodes {block pins} {
    if {[dict size $pins] == 0} {
        return 0
    }
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diode_width [$diode_master getWidth]
    set decaps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_decap* [$master getName]] && [$master getWidth] >= $diode_width} {
            lappend decaps $inst
        }
    }
    set diodes 0
    set nets [dict create]
    dict for {pin_name net_name} $pins {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm $pin_name]
        }
        set net [$block findNet [string map {\\ {}} $net_name]]
        if {$net eq "NULL"} {
            set net [$block findNet $net_name]
        }
        if {$iterm eq "NULL" || $net eq "NULL"} {
            error "Antenna margin: pin $pin_name or net $net_name of the report is not in the database"
        }
        # The nearest decap to the pin takes the diode
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        set index 0
        set best_index -1
        foreach decap $decaps {
            if {$decap ne ""} {
                lassign [$decap getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $decap
                    set best_distance $distance
                    set best_index $index
                }
            }
            incr index
        }
        if {$best eq ""} {
            error "Antenna margin: no decap left to make room for a diode at $pin_name"
        }
        lassign [$best getLocation] dx dy
        set orient [$best getOrient]
        lset decaps $best_index ""
        odb::dbInst_destroy $best
        set name antenna_margin_[incr ::antenna_margin_count]
        while {[$block findInst $name] ne "NULL"} {
            set name antenna_margin_[incr ::antenna_margin_count]
        }
        set diode [odb::dbInst_create $block $diode_master $name]
        $diode setOrient $orient
        $diode setLocation $dx $dy
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
        dict set nets [$net getName] $net
        puts [format "Antenna margin: diode %s at %s on %s, %.1f um away" [$diode getName] $pin_name \
            [$net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
    global_connect
    puts "Antenna margin: $diodes diodes on [dict size $nets] nets"
    return $diodes
}
