# AXI clock

# The clock generator divides clk_core by two with rising edges aligned, and
# the pins give no path between the two. Create clk_axi on its port with the
# same time origin as clk_core, so that paths between the domains are timed.
create_clock -name clk_axi -period $axi_period -waveform [list 0.0 [expr {$axi_period / 2.0}]] [get_ports clk_axi]
set_clock_uncertainty -setup 0.25 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]
