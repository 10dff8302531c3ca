# Antenna repair after the ECO stage

# Runs in a session of its own, since the detailed router runs once a
# session: a second run in the ECO stage's session rejected its guides
# (DRT-0218)
set eco_results $::env(ECO_RESULTS_DIR)
read_db $eco_results/6_1_fill.odb
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Keep the database when no net breaks an antenna rule
if {![check_antennas]} {
    puts "ECO antennas: no violation, the database is kept"
    exit
}

# Put diodes at the gates of the failing nets and route them, with the
# trunks held as in the detailed-routing stage
source $::env(PROJECT_DIR)/flow/common/trunk_hold.tcl
if {![grt::have_routes]} {
    error "ECO antennas: the database has no global routes"
}
source $::env(PROJECT_DIR)/flow/common/antenna_margin.tcl
source $::env(PROJECT_DIR)/flow/common/decaps.tcl
remove_fillers
repair_antennas
::insert_decaps
::hold_trunks $block
detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
::release_trunks
if {[check_antennas]} {
    puts "ECO antennas: violations remain after the repair"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_results/6_1_fill.odb
puts "ECO antennas: wrote $eco_results/6_1_fill.odb"
