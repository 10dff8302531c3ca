# Placed report of blm_top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_report.txt
set summary [open $report w]

# Write a line to the log and to the report
proc note {summary text} {
    puts $text
    puts $summary $text
}

# Count the top's own cells, leaving out the macros
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
note $summary [format "cells %d, cell area %.0f um2" $cells $area]

# Setup and hold slack at each corner, in ns from the timer's seconds
proc report_scenes {summary view} {
    foreach scene {slow fast} {
        set wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
        set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
        note $summary [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $view $scene $wns $tns $hold]
    }
}

# Flow view, with scan_en and test_mode free as the flow repairs them
report_scenes $summary flow

# Mission view, with both held low as sign-off's func mode holds them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_scenes $summary mission
close $summary

# Read paths of the top's SRAMs at the slow corner
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $sram]
    puts "Read path of $name"
    report_checks -path_delay max -scenes slow -through [get_pins $name/A_DOUT*] \
        -fields {slew capacitance fanout} -digits 3 >> $report
}

# Worst paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 >> $report
puts "Wrote $report"
