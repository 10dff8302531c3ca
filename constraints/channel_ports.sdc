# Channel partition ports

set partition_inputs [get_ports {
    rst_core_n chan_enable smp_data[*] smp_valid slot_* cfg_valid cfg_write cfg_address[*] cfg_write_data[*]
    scan_en scan_in[*]
}]
set partition_outputs [get_ports {cfg_read_data[*] dcv_* rd_* scan_out[*]}]

# Give the spine 55% of the period on both sides
set outside [at_mean_arrival clk_core]
set spine_delay [expr {0.55 * $core_period}]
set_input_delay {*}$outside -max $spine_delay $partition_inputs
set_input_delay {*}$outside -min 0.0 $partition_inputs
set_output_delay {*}$outside -max $spine_delay $partition_outputs
set_output_delay {*}$outside -min 0.0 $partition_outputs
