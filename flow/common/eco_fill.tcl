# Filler after the ECO stage's repair

source $::env(SCRIPTS_DIR)/util.tcl
set eco_results $::env(ECO_RESULTS_DIR)
read_db $eco_results/6_1_fill.odb

# Fill the gaps and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_results/6_1_fill.odb
puts "ECO fill: wrote $eco_results/6_1_fill.odb"
