# Channel partition, scan shift

set timing_mode shift
set core_period 40.0

source constraints/clocks_core.sdc
source constraints/longlife.sdc

# Hold scan_en high for shift
set_case_analysis 1 [get_ports scan_en]

source constraints/port_drive.sdc
source /opt/signoff/sdc.tcl
source constraints/channel_ports.sdc
