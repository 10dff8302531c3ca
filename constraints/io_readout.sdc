# Readout stream and permits

set framer_inputs [get_ports ro_ready]
set framer_outputs [get_ports {ro_data[*] ro_valid ro_last prm_permit[*]}]

set outside [at_mean_arrival clk_core]
set framer_delay [expr {0.65 * $core_period}]
set_input_delay {*}$outside -max $framer_delay $framer_inputs
set_input_delay {*}$outside -min 0.0 $framer_inputs
set_output_delay {*}$outside -max $framer_delay $framer_outputs
set_output_delay {*}$outside -min 0.0 $framer_outputs
