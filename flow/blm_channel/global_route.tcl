# Before global routing

# Read the floorplan's routing settings again
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/common/repair_margins.tcl

# Give Metal3 more of its capacity for routing. The placer keeps the
# floorplan's reserve of half, but with it the mouths of the RMW channels,
# where every net between the banks and the south band turns east,
# overflowed after timing repair.
set_global_routing_layer_adjustment Metal3 0.4

# Repair antennas with a margin, and protect the SRAM clock pins
source $::env(PROJECT_DIR)/flow/common/antenna_margin.tcl
source $::env(PROJECT_DIR)/flow/common/sram_clock_diodes.tcl
