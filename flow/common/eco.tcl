# Repair of the routed database against sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results

# Read sign-off's extraction, one file a corner
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(ECO_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
        error "ECO: no parasitics at $spef"
    }
    read_spef -corner $corner $spef
}

# Report the slack and limits that sign-off judges, and return the worst
# setup and hold slack in ns and the slew and capacitance violator counts.
# Fanout is left out: OpenSTA counts antenna diodes as loads, sign-off
# does not.
proc report_state {label} {
    set setup {}
    set hold {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        lappend hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        puts [format "ECO %s %s: setup %.3f ns, hold %.3f ns" $label $corner [lindex $setup end] [lindex $hold end]]
    }
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts "ECO $label: $slew pins over the slew limit, $capacitance over the capacitance limit"
    report_check_types -max_slew -max_capacitance -violators
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] $slew $capacitance]
}

proc write_results {directory} {
    write_db $directory/6_1_fill.odb
    write_sdc -no_timestamp $directory/6_1_fill.sdc
    file copy -force $directory/6_1_fill.sdc $directory/6_final.sdc
    puts "ECO: wrote $directory/6_1_fill.odb"
}

# Keep the database as it is when sign-off would find nothing to repair
lassign [report_state before] setup hold slew capacitance
if {$setup >= 0.0 && $hold >= 0.0 && $slew == 0 && $capacitance == 0} {
    puts "ECO: nothing to repair, the routed database is written unchanged"
    write_results $eco_results
    exit
}

# Keep the clock tree as routed, so the repair may neither resize a tree
# cell nor buffer a clock net. Registers stay free, and a leaf net whose
# register changes is routed again.
set held_tree {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    lappend held_tree $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held_tree $inst
    }
}
puts "ECO: [llength $held_tree] clock nets and tree cells held"

# Note every cell's master and place, to find what the repair touches
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Repair what sign-off would fail, with margins against the estimate of
# the new nets
remove_fillers

# Load the global routes kept in the database. The flow's route.guide
# predates the repairs after global routing and names nets that are gone.
source $::env(PROJECT_DIR)/flow/common/trunk_hold.tcl
::guides_from_wires $block
if {![grt::have_routes]} {
    error "ECO: the database has no global routes"
}
global_route -start_incremental
if {$slew || $capacitance} {
    repair_design
}
if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0.02 -skip_last_gasp
}
if {$hold < 0.0} {
    repair_timing -hold -hold_margin 0.05
}
foreach object $held_tree {
    $object setDoNotTouch 0
}

# Legalize the new and resized cells alone, keeping the others in place
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill the freed sites with decaps again before the route
source $::env(PROJECT_DIR)/flow/common/decaps.tcl
::insert_decaps

# Take the wires off every net whose cells changed or moved
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed cells changed, [dict size $rerouted] nets to route again"
global_connect
global_route -end_incremental

# Hold the trunks in place while the router runs. The detailed router
# rewrites every regular net that it reads, and so opened the clk_core port
# net, left trunks open under their rule, and dropped the rule's width
# where the rule was taken off.
::hold_trunks $block

# Route the open nets, and let the router move other nets out of their
# way. The router runs once a session: a second run in the same session
# rejected guides that a fresh session accepted (DRT-0218).
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Put the trunks back as they were
::release_trunks

# Check the antennas and that every net is routed. Antenna repair needs a
# second detailed route, which the session cannot run, so a violation is
# only reported here.
if {[check_antennas]} {
    puts "ECO: antenna violations on the new wires"
}
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "ECO: [llength $open] nets left without wires: [lrange $open 0 9]"
}

# Write without filler, which flow/common/eco_fill.tcl places in a session
# of its own. Filler placed after the legalization of this session ignored
# the decaps and overlapped all 33,599 of them (trial top-s6).
global_connect
write_results $eco_results
