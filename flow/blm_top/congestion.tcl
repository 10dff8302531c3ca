# Global route of the placed blm_top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route without repair, so that the overflow of the placement itself shows
set report $::env(REPORTS_DIR)/3_congestion.rpt
global_route -congestion_report_file $report -allow_congestion -verbose
puts "Wrote $report"
