# After global routing

# Buffer SRAM pins whose estimated load is over about half the macro's
# limit. Sign-off's extraction read bank nets at about twice the global
# router's estimate (61 against 30 fF on one bank input), and the slew
# repair judges a macro's input pin only where its driver fails as well.
set sram_slew_limit 0.25
set sram_load_limit 30e-15
set sram_scene [sta::find_scene slow]
set sram_buffers 0

# Let the incremental routes of this hook end with overflow. At the top the
# repair's buffers crowd a few edges at the running sums, and the global
# router then stopped the flow (GRT-0232) inside repair_timing's parasitic
# update; the detailed router resolves such overflow.
global_route -start_incremental -allow_congestion
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $sram] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {[get_property $pin direction] eq "input"} {
            if {[get_property $pin slew_max] <= $sram_slew_limit} continue
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin -location $location \
                -buffer_name sram_pin_buffer_$sram_buffers -net_name sram_pin_net_$sram_buffers
        } else {
            if {[$net capacitance $sram_scene max] <= $sram_load_limit} continue
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
                -buffer_name sram_pin_buffer_$sram_buffers -net_name sram_pin_net_$sram_buffers
        }
        incr sram_buffers
    }
}
puts "SRAM pins: $sram_buffers buffers inserted"

# Repair slew and capacitance once more. The flow's timing repair after
# global routing comes last and left buffers driving long nets with a slew
# of up to 1.7 ns, which the slew repair before it never saw.
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion

# Repair setup and hold again, since the slew repair sped up paths that the
# hold repair had just met (a sample input missed by 0.065 ns in sign-off)
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hook.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take out every chain of four or more rebuffers in a row and repair
# again. The setup repair strings one more rebuffer an iteration onto a
# path that its estimate keeps short, and at the top 28 buf_1 and buf_2 in
# a row wandered 697 um between two gates 16 um apart, 4.0 ns of the worst
# path in sign-off.
proc ::rebuffer_chains {block length} {
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match rebuffer* [$driver getName]] && [llength [$input_net getITerms]] == 2} continue
        set chain [list [$inst getName]]
        set current $inst
        while 1 {
            set net [[$current findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { set next [$iterm getInst] }
            }
            if {$next eq "" || ![string match rebuffer* [$next getName]]} break
            lappend chain [$next getName]
            set current $next
        }
        if {[llength $chain] >= $length} {
            lappend names {*}$chain
        }
    }
    return $names
}
set chained [::rebuffer_chains [ord::get_db_block] 4]
puts "Rebuffer chains: [llength $chained] rebuffers in chains of four or more"
set chain_mode [expr {[info exists ::env(REBUFFER_CHAINS)] ? $::env(REBUFFER_CHAINS) : "remove"}]
if {[llength $chained] && $chain_mode eq "keep"} {
    puts "Rebuffer chains: kept, as REBUFFER_CHAINS sets"
} elseif {[llength $chained] && $chain_mode eq "reroute"} {

    # Take the chains out between incremental sessions and route every net
    # again before the repair
    remove_buffers {*}$chained
    global_route -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental -allow_congestion
    repair_timing_helper
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
    puts "Rebuffer chains: [llength [::rebuffer_chains [ord::get_db_block] 4]] rebuffers in chains of four or more after the repair"
} elseif {[llength $chained]} {
    global_route -start_incremental -allow_congestion
    remove_buffers {*}$chained
    estimate_parasitics -global_routing
    repair_timing_helper
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
    puts "Rebuffer chains: [llength [::rebuffer_chains [ord::get_db_block] 4]] rebuffers in chains of four or more after the repair"
}
