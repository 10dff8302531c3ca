# Antenna areas of an abstract LEF

# Add to every signal pin of the loaded block's abstract LEF the gate and
# diffusion areas that its net reaches inside the block, and rewrite the
# file in place
proc ::annotate_lef_antennas {lef_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set design [$block getName]
    puts "Antenna areas of $design into $lef_file"

    # Read the masters' antenna data back from the database's own
    # libraries. The Tcl binding cannot return the area lists of a dbMTerm,
    # so every library is written out as LEF and parsed.
    set gate_area [dict create]
    set diff_area [dict create]
    set dump_channel [file tempfile dump_file lef_antenna.lef]
    close $dump_channel
    foreach lib [$db getLibs] {
        odb::write_lef $lib $dump_file
        set dump [open $dump_file]
        set master ""
        set pin ""
        set default_model 1
        while {[gets $dump line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            set value [lindex $words 1]
            switch -- [lindex $words 0] {
                MACRO {
                    set master $value
                }
                PIN {
                    set pin $value
                    set default_model 1
                }
                ANTENNAMODEL {
                    set default_model [expr {$value eq "OXIDE1"}]
                }
                ANTENNAGATEAREA {
                    # Take the largest entry of a pin, since the kit gives
                    # the area reached up to each layer, not per layer
                    set key [list $master $pin]
                    if {$default_model && (![dict exists $gate_area $key] || $value > [dict get $gate_area $key])} {
                        dict set gate_area $key $value
                    }
                }
                ANTENNADIFFAREA {
                    set key [list $master $pin]
                    if {![dict exists $diff_area $key] || $value > [dict get $diff_area $key]} {
                        dict set diff_area $key $value
                    }
                }
            }
        }
        close $dump
    }
    file delete $dump_file

    # Sum the areas on each port net, in sorted order so that the last
    # decimal never depends on the order of the instance pins
    set problems {}
    set unconnected {}
    set pin_areas [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            lappend problems "pin $name has no net"
            continue
        }
        set gates {}
        set diffs {}
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            set master [[$mterm getMaster] getName]
            set key [list $master [$mterm getName]]
            if {[dict exists $gate_area $key]} {
                lappend gates [dict get $gate_area $key]
            }
            if {[dict exists $diff_area $key]} {
                lappend diffs [dict get $diff_area $key]
            }
            if {![dict exists $gate_area $key] && ![dict exists $diff_area $key]} {
                lappend problems "pin $name reaches [[$iterm getInst] getName]/[$mterm getName] ($master), which has no antenna area"
            }
        }
        set gate 0.0
        foreach area [lsort -real $gates] {
            set gate [expr {$gate + $area}]
        }
        set diff 0.0
        foreach area [lsort -real $diffs] {
            set diff [expr {$diff + $area}]
        }
        # An input that reaches no instance pin carries no area, which is
        # correct for the next level, so it is listed and left bare
        set direction [$bterm getIoType]
        if {$direction eq "INPUT" && [llength [$net getITerms]] == 0} {
            lappend unconnected $name
        } elseif {$gate == 0 && $diff == 0} {
            lappend problems "pin $name reaches no gate and no diffusion on net [$net getName]"
        } elseif {$direction eq "OUTPUT" && $diff == 0} {
            lappend problems "output pin $name has no driver diffusion on net [$net getName]"
        }

        # Name the layer of the pin's own shape
        set layer ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$layer eq "" && [$box getTechLayer] ne "NULL"} {
                    set layer [[$box getTechLayer] getName]
                }
            }
        }
        dict set pin_areas $name [list $direction [format %.4f $gate] [format %.4f $diff] $layer]
    }

    # Match the LEF's pins with the block's
    set source [open $lef_file]
    set lines [split [read -nonewline $source] \n]
    close $source
    set lef_pins {}
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                if {[lindex $words 1] ne $design} {
                    lappend problems "the LEF holds macro [lindex $words 1], not $design"
                }
            }
            PIN {
                lappend lef_pins [lindex $words 1]
            }
        }
    }
    foreach name $lef_pins {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend problems "LEF pin $name is not a pin of $design"
        }
    }
    foreach name [dict keys $pin_areas] {
        if {$name ni $lef_pins} {
            lappend problems "pin $name of $design is missing from the LEF"
        }
    }

    # Leave the file untouched when anything is wrong
    if {[llength $problems] > 0} {
        foreach problem $problems {
            puts "Antenna areas: $problem"
        }
        error "Antenna areas: $lef_file was left as written (faults: [llength $problems])"
    }

    # Drop earlier antenna statements and put the new ones ahead of each
    # signal pin's first PORT
    set output {}
    set pin ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {$keyword eq "END" && [lindex $words 1] eq $pin} {
            set pin ""
        }
        if {$pin ne "" && [string match ANTENNA* $keyword]} {
            continue
        }
        if {$pin ne "" && $keyword eq "PORT" && [dict exists $pin_areas $pin]} {
            lassign [dict get $pin_areas $pin] direction gate diff layer
            if {$diff > 0} {
                lappend output "    ANTENNADIFFAREA $diff LAYER $layer ;"
            }
            if {$gate > 0} {
                lappend output "    ANTENNAMODEL OXIDE1 ;"
                lappend output "      ANTENNAGATEAREA $gate LAYER $layer ;"
            }
            set pin ""
        }
        lappend output $line
    }
    set target [open $lef_file w]
    puts $target [join $output \n]
    close $target

    # Count the pins and total the areas
    set inputs_gate 0
    set inputs_diff 0
    set outputs_diff 0
    set gate_total 0.0
    set diff_total 0.0
    dict for {name areas} $pin_areas {
        lassign $areas direction gate diff
        if {$direction eq "INPUT" && $gate > 0} {
            incr inputs_gate
        }
        if {$direction eq "INPUT" && $diff > 0} {
            incr inputs_diff
        }
        if {$direction eq "OUTPUT" && $diff > 0} {
            incr outputs_diff
        }
        set gate_total [expr {$gate_total + $gate}]
        set diff_total [expr {$diff_total + $diff}]
    }
    if {[llength $unconnected] > 0} {
        puts "Antenna areas: [llength $unconnected] inputs reach no instance pin and carry no area: [lsort -dictionary $unconnected]"
    }
    puts [format "Antenna areas of %s: %d pins, %d inputs with gate area, %d outputs with diffusion area, %d inputs with diffusion area, %d unconnected inputs, gate %.4f um2, diffusion %.4f um2" \
        $design [dict size $pin_areas] $inputs_gate $outputs_diff $inputs_diff [llength $unconnected] $gate_total $diff_total]
}
