# Antenna repair after the ECO stage

# Runs in a session of its own, since the detailed router runs once a
# session: a second run in the ECO stage's session rejected its guides
# (DRT-0218)

# Libraries and constraints are read so that the state matches the other
# stages' sessions.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_results $::env(ECO_RESULTS_DIR)
read_db $eco_results/6_1_fill.odb
read_sdc $eco_results/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Put diodes beside the gates over the margin below the kit's ratio and
# route them, with the trunks held as in the detailed-routing stage. The
# database is kept when no gate stands over the margin.
source $::env(PROJECT_DIR)/flow/common/trunk_hold.tcl
if {![grt::have_routes]} {
    error "ECO antennas: the database has no global routes"
}
source $::env(PROJECT_DIR)/flow/common/antenna_margin.tcl
global_route -start_incremental
set diodes [::insert_margin_diodes]
global_route -end_incremental
if {$diodes == 0} {
    puts "ECO antennas: no gate over the margin, the database is kept"
    exit
}
::hold_trunks $block
detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
::release_trunks
if {[check_antennas]} {
    puts "ECO antennas: violations remain after the repair"
}

# Put a decap in every run of free sites that the diodes left, fill and write
source $::env(PROJECT_DIR)/flow/common/decaps.tcl
::remove_filler_cells
::fill_decap_runs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_results/6_1_fill.odb
puts "ECO antennas: wrote $eco_results/6_1_fill.odb"
