# Timing of a hand-off view set

# Read a setting from the environment, or stop without it
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_timing: set $name"
    }
    return $::env($name)
}

# Stop on a file that is not there
proc input_file {path} {
    set path [file normalize $path]
    if {![file readable $path]} {
        error "handoff_timing: no file $path"
    }
    return $path
}

set level [setting LEVEL]
set tag "handoff_timing: $level [setting MODE] [setting CORNER]"
set netlist [input_file [setting NETLIST]]
set spef [input_file [setting SPEF]]
set sdc [input_file [setting SDC]]
set libs [lmap lib [setting LIBS] {input_file $lib}]

# Load the views alone
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level

set handle [open $spef]
set divider /
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
read_sdc $sdc

# Check recovery, removal and clock gating as sign-off does, on chip variation
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Report the annotation and the worst slacks
report_parasitic_annotation
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts "$tag: setup [format %.6f [expr {$setup * 1e9}]] hold [format %.6f [expr {$hold * 1e9}]]"
