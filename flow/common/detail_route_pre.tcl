# Before detailed routing

# Fill the free sites with decaps while no wire stands in their way
source $::env(PROJECT_DIR)/flow/common/decaps.tcl
::insert_decaps

# Repair antennas with a margin after the route
source $::env(PROJECT_DIR)/flow/common/antenna_margin.tcl

# Route the clock trunks alone, then hold them while the rest is routed
source $::env(PROJECT_DIR)/flow/common/trunk_hold.tcl
set block [ord::get_db_block]
::route_trunks_first $block $::env(RESULTS_DIR) $::env(NUM_CORES)

# Check the trunks' antennas on their own wires before they are held, since
# the ECO stage's repair cannot reach a held trunk. Every gate over the
# margin gets a diode in place of the nearest decap, and the trunks are
# routed alone again with the diodes; a new route can bring another gate
# over, so this repeats.
for {set round 1} {1} {incr round} {
    set over [::trunk_margin_pins $block]
    if {![dict size $over]} break
    if {$round > 3} {
        error "Trunk antennas: [dict size $over] gates stay over the margin after three rounds of diodes: [dict keys $over]"
    }
    global_route -start_incremental
    set diodes [::place_margin_diodes $block $over]
    global_route -end_incremental
    puts "Trunk antennas: round $round, $diodes diodes placed, the trunks routed again"
    ::route_trunks_first $block $::env(RESULTS_DIR) $::env(NUM_CORES)
}
::hold_trunks $block
