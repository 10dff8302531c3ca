# Timing and size report of one stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Take extracted parasitics for the final database, else estimate them
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_stage_report.txt
set summary [open $report w]

proc note {summary text} {
    puts $text
    puts $summary $text
}

# Count cells without macros
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
note $summary [format "%s: cells %d without fill, cell area %.0f um2" $stage $cells $area]

# Report setup and hold at each corner, in ns
proc report_scenes {summary stage view} {
    foreach scene {slow fast} {
        set wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
        set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
        note $summary [format "%s %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $view $scene $wns $tns $hold]
    }
}

# Flow view, with the scan controls free as the flow repairs them
report_scenes $summary $stage flow

# Mission view, with the scan controls held low as in func
foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
        set_case_analysis 0 [get_ports $port]
    }
}
report_scenes $summary $stage mission
close $summary

# Worst mission paths and SRAM read paths at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 -format full_clock_expanded >> $report
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    report_checks -path_delay max -scenes slow -through [get_pins [get_full_name $sram]/A_DOUT*] -digits 3 >> $report
}
puts "Wrote $report"
