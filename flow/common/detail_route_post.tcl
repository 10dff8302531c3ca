# After detailed routing

# Put a diode beside each gate that the route leaves over the margin below
# the kit's ratio, and route again, for up to ANTENNA_MARGIN_ROUNDS rounds.
# The flow's repair after the route judges the global routes; gates that
# the route left at 196.5 and 198.1 by the router read 200.3 and 202.0 in
# the kit's deck without driver credit.
source $::env(FASTROUTE_TCL)
for {set round 1} {$round <= $::env(ANTENNA_MARGIN_ROUNDS)} {incr round} {
    global_route -start_incremental
    set diodes [::insert_margin_diodes]
    global_route -end_incremental
    if {$diodes == 0} {
        puts "Antenna margin: no gate over the margin after round [expr {$round - 1}]"
        break
    }
    puts "Antenna margin: round $round put $diodes diodes, routing again"
    detailed_route {*}$::all_args
}

# Put the held clock trunks back
::release_trunks

# Take out decaps that the antenna diodes landed on
::remove_covered_decaps
