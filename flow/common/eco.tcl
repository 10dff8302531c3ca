# Repair of the routed database against sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Give every net its global route again. The detailed router rips up and
# reroutes neighbours of the nets it changes, and without a guide such a
# neighbour was left open.
read_guides $::env(RESULTS_DIR)/route.guide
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

proc report_state {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "ECO %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    report_check_types -max_slew -max_fanout -violators
}
report_state before

# Keep the clock tree as routed: its trunks carry the long-life rule, which
# the incremental router does not restore, so the repair may neither resize
# a tree cell nor buffer a clock net. Registers stay free, and a leaf net
# whose register changes is routed again.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "ECO: [llength $held] clock nets and tree cells held"

# Note every cell's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Legalize the new and resized cells alone, keeping the others in place
proc legalize_changes {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Repair slew first, then setup and hold, each in an incremental global
# route of its own. The resizer builds a changed net's parasitics from its
# global route, which must be complete before the next repair reads it.
remove_fillers
global_route -start_incremental
repair_design
legalize_changes $block $before
global_route -end_incremental
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
legalize_changes $block $before

# Take the wires off every net whose cells changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    lappend changed $inst
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getNonDefaultRule] eq "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed] cells changed, [dict size $nets] nets to route again"
global_connect
global_route -end_incremental

# Take the long-life rule off the trunks while the router runs. It checks
# every net again, and rerouting a trunk under its rule left some open;
# the trunks' wires keep their width, and the rule goes back on after.
set trunk_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunk_rules $net $rule
        $net setNonDefaultRule NULL
    }
}

# Route the changed nets, repair antennas and fill
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
foreach object $held {
    $object setDoNotTouch 0
}
foreach {net rule} $trunk_rules {
    $net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_results/6_1_fill.odb
write_sdc -no_timestamp $eco_results/6_1_fill.sdc
file copy -force $eco_results/6_1_fill.sdc $eco_results/6_final.sdc
puts "ECO: wrote $eco_results/6_1_fill.odb"
