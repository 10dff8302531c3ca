# Channel partition, functional mode

set timing_mode func
set core_period 8.333

source constraints/clocks_core.sdc
source constraints/longlife.sdc

if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
    # Hold scan_en low as in mission mode. The implementation flow sets
    # SCAN_CONTROLS_FREE and leaves it free, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
source constraints/channel_ports.sdc
