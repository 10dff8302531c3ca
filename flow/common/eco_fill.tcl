# Filler after the ECO stage's repair

source $::env(SCRIPTS_DIR)/util.tcl
set eco_results $::env(ECO_RESULTS_DIR)
read_db $eco_results/6_1_fill.odb

# Take the filler out, put a decap in every run of free sites that takes
# one, then fill the gaps that no decap fits, and check
source $::env(PROJECT_DIR)/flow/common/decaps.tcl
::remove_filler_cells
::fill_decap_runs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_results/6_1_fill.odb
puts "ECO fill: wrote $eco_results/6_1_fill.odb"
