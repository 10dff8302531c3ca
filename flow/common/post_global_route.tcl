# After global routing

# Repair slew and capacitance once more. The flow's timing repair after
# global routing comes last and left buffers driving long nets with a slew
# of up to 1.7 ns, which the slew repair before it never saw.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
report_check_types -max_slew -max_capacitance -max_fanout -violators
