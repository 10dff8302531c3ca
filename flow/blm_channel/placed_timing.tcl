# Placed timing of blm_channel

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Print the slack of every corner
proc report_corners {view} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "Timing: %s, %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $view $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# Print start, end, slack and cell stages of the worst paths
proc summarize_paths {paths} {
    foreach path $paths {
        set stages 0
        set previous {}
        foreach point [get_property $path points] {
            set cell [get_name [get_cells -of_objects [get_property $point pin]]]
            if {$cell ne $previous} {
                incr stages
                set previous $cell
            }
        }
        puts [format "Timing: %s -> %s, slack %.3f ns, %d stages" \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] [expr {$stages - 2}]]
    }
}

# Flow view, with scan_en free as the flow repairs it
report_corners flow
summarize_paths [find_timing_paths -corner slow -path_delay max -group_path_count 5 -sort_by_slack]

# Mission view, with scan_en held low as sign-off's func mode holds it
set_case_analysis 0 [get_ports scan_en]
report_corners mission
summarize_paths [find_timing_paths -corner slow -path_delay max -group_path_count 10 -path_group clk_core]
report_checks -corner slow -path_delay max -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Read path of every bank, from the clock through DOUT to the read register
set banks {}
foreach cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] {
    lappend banks [get_full_name $cell]
}
foreach bank [lsort -dictionary $banks] {
    set path [lindex [find_timing_paths -corner slow -path_delay max -through [get_pins $bank/A_DOUT*]] 0]
    puts [format "Timing: read of %s ends at %s with slack %.3f ns" $bank \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    report_checks -corner slow -path_delay max -through [get_pins $bank/A_DOUT*] \
        -format full_clock_expanded -fields {slew cap} -digits 3
}

# Count cells, area and utilization, with taps and fill left out
set cell_count 0
set buffer_count 0
set flop_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    switch -glob -- [$master getName] {
        sg13g2_buf_* { incr buffer_count }
        sg13g2_sdf* -
        sg13g2_df* { incr flop_count }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "Timing: %d cells (%d buffers, %d flops), %.0f um2 of cells, %.0f um2 of macros" \
    $cell_count $buffer_count $flop_count $cell_area $macro_area]
puts [format "Timing: core %.0f um2, utilization %.1f%%" \
    $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
