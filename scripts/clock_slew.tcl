# Clock tree slew

set root [file dirname [file dirname [file normalize [info script]]]]

# Read a setting from the environment, or stop without it
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "clock_slew: set $name"
}

# Stop on a file that is not there
proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "clock_slew: no file $path"
    }
    return $path
}

set level [setting LEVEL]
set mode [setting MODE]
set corner [setting CORNER]
set odb [input_file [setting ODB]]
set spef [input_file [setting SPEF]]
set sdc [input_file [setting SDC $root/constraints/${level}_$mode.sdc]]
set worst_count [setting WORST_COUNT 20]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set tag "clock_slew: $level $mode $corner"

# The specification's limit on clock nets, in ns
set limit 0.5

# Pick the corner's Liberty views
switch -- $corner {
    slow {
        set cell_view slow_1p08V_125C
        set sram_view slow_1p08V_125C
    }
    fast {
        set cell_view fast_1p32V_m40C
        set sram_view fast_1p32V_m55C
    }
    default {
        error "clock_slew: CORNER must be slow or fast, not $corner"
    }
}
set libs [list [input_file $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib]]
foreach lib [setting MACRO_LIBS {}] {
    lappend libs [input_file $lib]
}

# Load the layout and the views of its macros
puts "$tag: reading $odb"
read_db $odb
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    }
}
foreach macro [dict keys $macros] {
    if {[string match RM_IHPSG13_* $macro]} {
        lappend libs [input_file $sram_lib_dir/${macro}_$sram_view.lib]
    }
}
foreach lib $libs {
    puts "$tag: reading $lib"
    read_liberty $lib
}
foreach macro [dict keys $macros] {
    if {[get_lib_cells -quiet */$macro] eq ""} {
        error "clock_slew: no Liberty view of macro $macro (give it in MACRO_LIBS)"
    }
}

# Read the parasitics with the divider that the file declares
set handle [open $spef]
set divider /
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "*D_NET*" $line]} break
}
close $handle
puts "$tag: reading $spef"
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Constrain the mode as sign-off does, from the project root, with the tree built
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
    unset ::env(SCAN_CONTROLS_FREE)
}
set ::clock_tree_built 1
cd $root
puts "$tag: reading $sdc"
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

# List the drivers of loaded nets that the parasitics leave out, wholly or in part
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "clock_slew: no count in the parasitic annotation report"
    }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [sta::get_port_pin_error port [get_ports $name]]
        }
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {$other ne $pin && [$other is_load]} {
                lappend missing $name
                break
            }
        }
        $iterator finish
    }
    return $missing
}

# Check that every loaded net has its parasitics
set missing [unannotated_drivers]
if {[llength $missing]} {
    error "clock_slew: [llength $missing] loaded nets have no parasitics in $spef, first [lrange $missing 0 4]"
}

# Collect every pin of the clock network, with the register and macro clock pins
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_pins [get_full_name $source] $source
    }
}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        dict set clock_pins [get_full_name $pin] $pin
    }
}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $clock_pins [get_full_name $pin]]} {
        dict set clock_pins [get_full_name $pin] $pin
        incr unclocked
    }
}
if {[dict size $clock_pins] == 0} {
    error "clock_slew: $level $mode has no clock network"
}
puts "$tag: [dict size $clock_pins] clock pins"
if {$unclocked} {
    puts "$tag: note: $unclocked register clock pins carry no clock in this mode, measured too"
}

# Read the late slew of every pin, rise or fall
set slews {}
set kinds {}
foreach {name pin} $clock_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "clock_slew: no slew at $name ($slew)"
    }
    if {[$pin is_top_level_port]} {
        set master port
        set kind port
    } else {
        set master [[[$pin instance] cell] name]
        set kind $master/[$pin port_name]
    }
    lappend slews [list $slew $name $master]
    if {![dict exists $kinds $kind] || $slew > [dict get $kinds $kind]} {
        dict set kinds $kind $slew
    }
}
set slews [lsort -real -decreasing -index 0 $slews]

# Print the worst pin of each kind and the worst pins overall
puts "$tag: worst slew by cell pin"
foreach {kind slew} [lsort -stride 2 -index 1 -real -decreasing $kinds] {
    puts [format "  %7.3f ns  %s" $slew $kind]
}
puts "$tag: worst $worst_count pins"
foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
    lassign $entry slew name master
    puts [format "  %7.3f ns  %s (%s)" $slew $name $master]
}

# Count the pins over the limit
set over {}
foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
        lappend over $entry
    }
}
foreach entry $over {
    lassign $entry slew name master
    puts [format "$tag: over the limit: %.3f ns at %s (%s)" $slew $name $master]
}
lassign [lindex $slews 0] worst worst_name
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s: %s, %d of %d clock pins over %.1f ns, worst %.3f ns at %s" $tag $verdict \
    [llength $over] [llength $slews] $limit $worst $worst_name]
if {[llength $over]} {
    exit 1
}
