# Samples and timing inputs

set sample_inputs [get_ports {smp_data[*] smp_valid[*] tim_turn tim_inject}]

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
