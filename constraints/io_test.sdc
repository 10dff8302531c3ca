# Test ports

# Chain 20 is the clk_axi chain, the others are clk_core chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_inputs]]
set core_test_outputs [get_ports $core_scan_outputs]
set axi_test_inputs [get_ports {scan_in[20]}]
set axi_test_outputs [get_ports {scan_out[20]}]

set outside [at_mean_arrival clk_core]
set test_delay [expr {0.40 * $core_period}]
set_input_delay {*}$outside -max $test_delay $core_test_inputs
set_input_delay {*}$outside -min 0.0 $core_test_inputs
set_output_delay {*}$outside -max $test_delay $core_test_outputs
set_output_delay {*}$outside -min 0.0 $core_test_outputs

set outside [at_mean_arrival clk_axi]
set test_delay [expr {0.40 * $axi_period}]
set_input_delay {*}$outside -max $test_delay $axi_test_inputs
set_input_delay {*}$outside -min 0.0 $axi_test_inputs
set_output_delay {*}$outside -max $test_delay $axi_test_outputs
set_output_delay {*}$outside -min 0.0 $axi_test_outputs
