# Flat timing across the hierarchy

set root [file dirname [file dirname [file normalize [info script]]]]

# Read a setting from the environment, or stop without it
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "flat_timing: set $name"
}

# Stop on a file that is not there
proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "flat_timing: no file $path"
    }
    return $path
}

set mode [setting MODE]
set corner [setting CORNER]
set top_netlist [input_file [setting TOP_NETLIST]]
set channel_netlist [input_file [setting CHANNEL_NETLIST]]
set top_spef [input_file [setting TOP_SPEF]]
set channel_spef [input_file [setting CHANNEL_SPEF]]
set sdc [input_file [setting SDC $root/constraints/blm_top_$mode.sdc]]
set path_count [setting PATH_COUNT 10]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set tag "flat_timing: $mode $corner"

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
        error "flat_timing: CORNER must be slow or fast, not $corner"
    }
}

# Find the SRAMs that the netlists instantiate
set srams {}
foreach netlist [list $top_netlist $channel_netlist] {
    set handle [open $netlist]
    foreach name [regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]] {
        dict set srams $name 1
    }
    close $handle
}

# Read the cells and both netlists, and link the top
foreach lib [concat [list $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib] \
        [lmap sram [dict keys $srams] {set sram $sram_lib_dir/${sram}_$sram_view.lib}]] {
    puts "$tag: reading [input_file $lib]"
    read_liberty $lib
}
puts "$tag: reading $channel_netlist"
read_verilog $channel_netlist
puts "$tag: reading $top_netlist"
read_verilog $top_netlist
link_design blm_top
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne "blm_channel"} {
        error "flat_timing: the top has no blm_channel instance $instance"
    }
}

# Read parasitics with the divider that each file declares
proc read_parasitics {tag file args} {
    set handle [open $file]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "*D_NET*" $line]} break
    }
    close $handle
    puts "$tag: reading $file $args"
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}
read_parasitics $tag $top_spef
foreach instance $partitions {
    read_parasitics $tag $channel_spef -path $instance
}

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
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# List the drivers of loaded nets that the parasitics leave out, wholly or in part
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "flat_timing: no count in the parasitic annotation report"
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
    error "flat_timing: [llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
}
puts "$tag: every loaded net has parasitics"

# Print the level of each end and the slack of some paths
proc level_of {pin} {
    if {[regexp {^(u_channel\d+)/} [get_full_name $pin] -> instance]} {
        return $instance
    }
    return top
}
proc print_paths {paths} {
    foreach path $paths {
        set levels {}
        foreach point [get_property $path points] {
            set level [level_of [get_property $point pin]]
            if {[lindex $levels end] ne $level} {
                lappend levels $level
            }
        }
        puts [format "  %8.3f ns  %s -> %s  (%s)" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [join $levels " > "]]
    }
}

# Worst slack of the whole design
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $tag $setup $setup_total $hold $hold_total]
puts "$tag: worst setup paths"
print_paths [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack]
puts "$tag: worst hold paths"
print_paths [find_timing_paths -path_delay min -group_path_count $path_count -sort_by_slack]

# Worst paths through a partition's ports. A search frees the paths of the
# one before, so each list is printed before the next search.
set boundary [get_pins [lmap instance $partitions {set instance $instance/*}]]
set crossing {}
foreach {side title} {max setup min hold} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count -sort_by_slack]
    if {[llength $paths] == 0} {
        error "flat_timing: no timed $title path crosses a partition boundary"
    }
    lappend crossing [format "%s %.3f ns" $title [get_property [lindex $paths 0] slack]]
    puts "$tag: worst $title paths across a partition boundary"
    print_paths $paths
    report_checks -through $boundary -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# Fail on a negative slack
set failed [expr {$setup < 0 || $hold < 0}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s: %s, setup WNS %.3f ns, hold WNS %.3f ns, across the boundary %s" $tag $verdict $setup $hold \
    [join $crossing {, }]]
if {$failed} {
    exit 1
}
