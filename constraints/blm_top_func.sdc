# Top level, functional mode

set timing_mode func
set core_period 8.333
set axi_period 16.666

source constraints/clocks_core.sdc
source constraints/clocks_axi.sdc
source constraints/longlife.sdc

if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
    # Hold scan_en and test_mode low as in mission mode. The implementation flow
    # sets SCAN_CONTROLS_FREE and leaves them free, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
source constraints/io_samples.sdc
source constraints/io_readout.sdc
source constraints/io_axi.sdc
source constraints/io_reset.sdc
source constraints/io_test.sdc
