name,figure,value
blm_channel,bench_dropped_slots,0
blm_channel,bench_permit_latency_cycles,16
blm_channel,bench_slot_cycles,3
blm_channel,cell_area_um2,264730
blm_channel,core_area_um2,987474
blm_channel,die_area_um2,1.01183e+06
blm_channel,excepted_endpoints,0
blm_channel,exceptions,2
blm_channel,hold_slack_ns,0.028953
blm_channel,period_ns,8.333
blm_channel,power_mw,27.8383
blm_channel,setup_slack_ns,0.161244
blm_channel,synth_cells,16810
blm_channel,timed_endpoints,8798
blm_channel,wire_length_um,772333
blm_top,bench_dropped_slots,0
blm_top,bench_permit_latency_cycles,16
blm_top,bench_slot_cycles,3
blm_top,cell_area_um2,786756
blm_top,core_area_um2,5.6841e+06
blm_top,die_area_um2,5.87413e+06
blm_top,excepted_endpoints,16
blm_top,exceptions,5
blm_top,hold_slack_ns,0.019674
blm_top,max_delays_ns,24.999
blm_top,period_ns,8.333
blm_top,power_mw,161.026
blm_top,setup_slack_ns,0.116864
blm_top,synth_cells,21808
blm_top,timed_endpoints,41050
blm_top,wire_length_um,3.35184e+06
