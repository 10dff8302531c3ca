# Top level, scan shift

set timing_mode shift
set core_period 40.0
set axi_period 40.0

source constraints/clocks_core.sdc
source constraints/clocks_axi.sdc
source constraints/longlife.sdc

# Hold scan_en high for shift, and test_mode high to bypass the reset synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
source constraints/io_samples.sdc
source constraints/io_readout.sdc
source constraints/io_axi.sdc
source constraints/io_reset.sdc
source constraints/io_test.sdc
