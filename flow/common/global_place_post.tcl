# After global placement

# Stitch the scan chains by location, then add the spare islands, which
# stay out of the chains
source $::env(PROJECT_DIR)/flow/common/scan_chains.tcl
source $::env(PROJECT_DIR)/flow/common/spare_cells.tcl
