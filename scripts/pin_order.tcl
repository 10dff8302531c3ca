# Pin orders of blm_top

set root [file dirname [file dirname [file normalize [info script]]]]

# Read a setting from the environment, or stop without it
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "pin_order: set $name"
}

# Stop on a file that is not there
proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "pin_order: no file $path"
    }
    return $path
}

set mode [setting PIN_MODE write]
if {$mode ni {write check}} {
    error "pin_order: PIN_MODE is write or check, not $mode"
}
set odb [input_file [setting ODB]]
set sdc [input_file [setting SDC $root/constraints/blm_top_func.sdc]]
set pin_dir [file normalize [setting PIN_DIR $root/doc/pins]]
set work [file normalize [setting WORK $root/build/handoff/pins]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set stdcell_lib [input_file [setting STDCELL_LIB $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
file mkdir $work

# Edge of each port group, and the order along it
set groups {
    west {smp_* tim_*}
    east {ro_* prm_*}
    south {s_axi_* clk_* rst_* scan_* test_mode}
}
set columns {order pin direction x_um y_um layer width_um pitch_um clock delay_ns share_pct note}
set source_name "[file tail $odb] and [string map [list $root/ {}] $sdc]"

# Load the routed layout and the constraints
puts "pin_order: reading $odb"
read_liberty $stdcell_lib
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne "blm_top"} {
    error "pin_order: $odb holds [$block getName], not blm_top"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Keep scan_en and test_mode at their mission values, as sign-off does
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
set here [pwd]
cd $root
source $sdc
cd $here
set written_sdc $work/blm_top_func.sdc
write_sdc -no_timestamp -digits 6 $written_sdc

# Collect each port's clock, delay and exceptions from the written constraints
set handle [open $written_sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
array set period {}
array set timing {}
array set notes {}
foreach line [split $text \n] {
    set ports {}
    foreach {whole names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
        lappend ports {*}$names
    }
    if {![regexp {^(\S+)} $line -> command]} {
        continue
    }
    switch -- $command {
        create_clock {
            if {![regexp -- {-name (\S+) -period (\S+)} $line -> clock value]} {
                error "pin_order: can't read the clock in: $line"
            }
            set period($clock) $value
            foreach port $ports {
                set timing($port) [list $clock "" clock]
            }
        }
        set_input_delay -
        set_output_delay {
            if {[regexp -- {-min} $line]} {
                continue
            }
            if {![regexp -- {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\]} $line -> value clock]} {
                error "pin_order: can't read the delay in: $line"
            }
            set side [expr {$command eq "set_input_delay" ? "input" : "output"}]
            foreach port $ports {
                set timing($port) [list $clock $value $side]
            }
        }
        set_case_analysis {
            foreach port $ports {
                lappend notes($port) "held at [lindex [split $line] 1]"
            }
        }
        set_max_delay {
            foreach port $ports {
                lappend notes($port) "max delay [format %.3f [lindex [split [string trim $line]] end]] ns"
            }
        }
        set_false_path {
            if {[regexp -- {-hold} $line]} {
                foreach port $ports {
                    lappend notes($port) "no hold check"
                }
            }
        }
    }
}
if {![array size period]} {
    error "pin_order: the constraints create no clock"
}

# Return the group edge of a port name, or nothing
proc group_edge {name} {
    foreach {edge patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

# Measure every signal pin of the layout
set failures 0
array set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$term getName]
    set edge [group_edge $name]
    if {$edge eq ""} {
        puts "pin_order: FAIL $name belongs to no edge group"
        incr failures
        continue
    }
    set layers {}
    set boxes {}
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    if {![llength $boxes]} {
        puts "pin_order: FAIL $name has no pin shape"
        incr failures
        continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set found [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
    if {$found ne $edge} {
        puts "pin_order: FAIL $name is on the $found edge, its group belongs on the $edge edge"
        incr failures
    }
    set x [expr {(($x0 + $x1) / 2.0 - [$die xMin]) / $dbu}]
    set y [expr {(($y0 + $y1) / 2.0 - [$die yMin]) / $dbu}]
    set width [expr {$edge eq "south" ? ($x1 - $x0) / $dbu : ($y1 - $y0) / $dbu}]
    set pins($name) [list $edge [string tolower [$term getIoType]] $x $y [join $layers /] $width]
}
if {![array size pins]} {
    error "pin_order: $odb has no signal pins"
}

# Build one table an edge, north to south on the sides and west to east on the south edge
array set tables {}
foreach {edge patterns} $groups {
    set entries {}
    foreach name [array names pins] {
        lassign $pins($name) pin_edge direction x y layer width
        if {$pin_edge eq $edge} {
            lappend entries [list $name $direction $x $y $layer $width]
        }
    }
    if {![llength $entries]} {
        error "pin_order: no pins of the $edge group"
    }
    if {$edge eq "south"} {
        set entries [lsort -real -index 2 [lsort -dictionary -index 0 $entries]]
    } else {
        set entries [lsort -real -decreasing -index 3 [lsort -dictionary -index 0 $entries]]
    }
    set rows {}
    set order 0
    set previous ""
    foreach entry $entries {
        lassign $entry name direction x y layer width
        set along [expr {$edge eq "south" ? $x : $y}]
        set pitch ""
        if {$previous ne ""} {
            set pitch [format %.3f [expr {abs($along - $previous)}]]
        }
        set previous $along
        set clock ""
        set delay ""
        set share ""
        set note ""
        if {[info exists timing($name)]} {
            lassign $timing($name) clock value side
            if {$side eq "clock"} {
                set note "clock, period [format %.3f $period($clock)] ns"
            } else {
                set delay [format %.3f $value]
                set share [format %.1f [expr {100.0 * $value / $period($clock)}]]
                set note "$side delay"
            }
        }
        if {[info exists notes($name)]} {
            set note [join [concat [list $note] $notes($name)] ", "]
        }
        incr order
        lappend rows [list $order $name $direction [format %.3f $x] [format %.3f $y] $layer [format %.3f $width] $pitch $clock $delay $share $note]
    }
    set tables($edge) $rows
    puts "pin_order: $edge edge, [llength $rows] pins"
}

# Quote a field that holds a comma
proc csv_field {field} {
    if {[string first , $field] >= 0 || [string first \" $field] >= 0} {
        return "\"[string map {\" \"\"} $field]\""
    }
    return $field
}

# Split a line into fields, or stop on a malformed one
proc csv_fields {line context} {
    set fields {}
    set field ""
    set quoted 0
    set length [string length $line]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $line $i]
        if {$quoted} {
            if {$char eq "\"" && [string index $line $i+1] eq "\""} {
                append field \"
                incr i
            } elseif {$char eq "\""} {
                set quoted 0
            } else {
                append field $char
            }
        } elseif {$char eq "\""} {
            set quoted 1
        } elseif {$char eq ","} {
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    if {$quoted} {
        error "pin_order: unclosed quote in $context"
    }
    lappend fields $field
    return $fields
}

# Write the tables
if {$mode eq "write"} {
    if {$failures} {
        error "pin_order: $failures pins are off their edge, no table written"
    }
    file mkdir $pin_dir
    foreach {edge patterns} $groups {
        set path $pin_dir/blm_top_$edge.csv
        set handle [open $path w]
        puts $handle "# blm_top $edge edge ([join $patterns {, }]), func mode, generated by scripts/pin_order.tcl from $source_name. Do not edit."
        puts $handle [join $columns ,]
        foreach row $tables($edge) {
            puts $handle [join [lmap field $row {csv_field $field}] ,]
        }
        close $handle
        puts "pin_order: wrote $path"
    }
    exit 0
}

# Compare the layout with the committed tables
foreach {edge patterns} $groups {
    set path [input_file $pin_dir/blm_top_$edge.csv]
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set committed {}
    set header_seen 0
    set number 0
    foreach line $lines {
        incr number
        if {[string match "#*" $line]} {
            continue
        }
        set fields [csv_fields $line "[file tail $path] line $number"]
        if {!$header_seen} {
            if {$fields ne $columns} {
                error "pin_order: [file tail $path] line $number is not the header [join $columns ,]"
            }
            set header_seen 1
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            error "pin_order: [file tail $path] line $number has [llength $fields] fields, not [llength $columns]"
        }
        if {![string is integer -strict [lindex $fields 0]]} {
            error "pin_order: [file tail $path] line $number has no order number"
        }
        lappend committed $fields
    }
    if {![llength $committed]} {
        error "pin_order: [file tail $path] lists no pins"
    }

    set routed $tables($edge)
    array unset expected
    array unset actual
    foreach row $committed {
        set expected([lindex $row 1]) $row
    }
    foreach row $routed {
        set actual([lindex $row 1]) $row
    }
    set differences 0
    foreach row $committed {
        set name [lindex $row 1]
        if {![info exists actual($name)]} {
            puts "pin_order: FAIL $edge: $name is in the table but not on the $edge edge of the layout"
            incr differences
            continue
        }
        foreach column $columns committed_value $row routed_value $actual($name) {
            if {$committed_value ne $routed_value} {
                puts "pin_order: FAIL $edge: $name $column is $routed_value in the layout, $committed_value in the table"
                incr differences
            }
        }
    }
    foreach row $routed {
        set name [lindex $row 1]
        if {![info exists expected($name)]} {
            puts "pin_order: FAIL $edge: $name is on the $edge edge of the layout but not in the table"
            incr differences
        }
    }
    puts "pin_order: $edge edge, [llength $committed] pins in the table, [llength $routed] in the layout, $differences differences"
    incr failures $differences
}
if {$failures} {
    puts "pin_order: FAIL, $failures differences between [file tail $odb] and the committed pin orders"
    exit 1
}
puts "pin_order: PASS, every pin matches the committed order"
