# Before global routing

# Read the floorplan's routing settings again
source $::env(FASTROUTE_TCL)

# Add the partition boundary diodes
source $::env(TOP_FLOW_DIR)/boundary_antennas.tcl
