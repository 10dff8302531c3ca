# Resets

set reset_ports [get_ports {rst_core_n rst_axi_n}]

if {$timing_mode eq "func"} {
    set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports rst_core_n]
    set_input_delay {*}[at_mean_arrival clk_axi] 0.0 [get_ports rst_axi_n]

    # The raw resets are asynchronous inputs. They reach the synchronizers'
    # first stages and the permit registers' clear with no clock relation, so
    # bound each to one cycle of its domain and drop hold and removal.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
    set_max_delay -ignore_clock_latency $axi_period -from [get_ports rst_axi_n]

    # The flow keeps the hold checks, since the shift mode times the same
    # paths with the synchronizers bypassed
    if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
        set_false_path -hold -from $reset_ports
    }
} else {
    # With test_mode high the synchronizers are bypassed, and the resets are
    # timed like the other test inputs
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports rst_core_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]
    set outside [at_mean_arrival clk_axi]
    set_input_delay {*}$outside -max [expr {0.40 * $axi_period}] [get_ports rst_axi_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_axi_n]
}
