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
::hold_trunks $block
