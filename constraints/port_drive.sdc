# Port drivers and loads

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_*]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]
