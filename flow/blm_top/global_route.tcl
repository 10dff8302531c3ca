# Before global routing

# Read the floorplan's routing settings again
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/common/repair_margins.tcl

# Give Metal3 more of its capacity for routing. With the floorplan's
# reserve, the column between the AXI pins and the pattern table, where the
# sample buses of channels 2 and 3 pass north of the macro, overflowed by
# 5 to 8 tracks a cell.
set_global_routing_layer_adjustment Metal3 0.15

# Repair antennas with a margin, and protect the SRAM clock pins
source $::env(PROJECT_DIR)/flow/common/antenna_margin.tcl
source $::env(PROJECT_DIR)/flow/common/sram_clock_diodes.tcl

# Add the partition boundary diodes
source $::env(TOP_FLOW_DIR)/boundary_antennas.tcl
