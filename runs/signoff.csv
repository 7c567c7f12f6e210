name,figure,value
ght_slice,bench_bist_done_capture_cycles,1364
ght_slice,bench_in_order_latency_cycles,10
ght_slice,bench_ingress_capacity,79
ght_slice,bench_mem_req_per_kcycle,991
ght_slice,bench_oldest_first_checked,16
ght_slice,bench_passing_link1_ahead,12
ght_slice,bench_slot_age_late_pairs_min,1820
ght_slice,bench_slot_age_pairs_min,3954
ght_slice,bench_slot_pairs_contested,29736
ght_slice,cell_area_um2,4917.76
ght_slice,core_area_um2,9293.88
ght_slice,die_area_um2,9293.88
ght_slice,excepted_endpoints,0
ght_slice,exceptions,5
ght_slice,hold_slack_ns,0.004516
ght_slice,period_ns,1.111
ght_slice,power_mw,32.6279
ght_slice,setup_slack_ns,0.008595
ght_slice,synth_cells,25111
ght_slice,timed_endpoints,69181
ght_slice,wire_length_um,171863
ght_top,bench_bist_done_capture_cycles,1364
ght_top,bench_in_order_latency_cycles,10
ght_top,bench_ingress_capacity,79
ght_top,bench_mem_req_per_kcycle,991
ght_top,bench_oldest_first_checked,16
ght_top,bench_passing_link1_ahead,12
ght_top,bench_slot_age_late_pairs_min,1820
ght_top,bench_slot_age_pairs_min,3954
ght_top,bench_slot_pairs_contested,29736
ght_top,cell_area_um2,5506.36
ght_top,core_area_um2,69065.8
ght_top,die_area_um2,70237.8
ght_top,excepted_endpoints,2983
ght_top,exceptions,29
ght_top,hold_slack_ns,0.004334
ght_top,max_delays_ns,31.111
ght_top,period_ns,1.111
ght_top,power_mw,184.373
ght_top,setup_slack_ns,0.037056
ght_top,synth_cells,25500
ght_top,timed_endpoints,89666
ght_top,wire_length_um,564862
ght_top_eco1,bench_bist_done_capture_cycles,1364
ght_top_eco1,bench_in_order_latency_cycles,10
ght_top_eco1,bench_ingress_capacity,79
ght_top_eco1,bench_mem_req_per_kcycle,997
ght_top_eco1,bench_oldest_first_checked,16
ght_top_eco1,bench_slot_age_late_pairs_min,1820
ght_top_eco1,bench_slot_age_pairs_min,3941
ght_top_eco1,bench_slot_pairs_contested,29232
ght_top_eco1,cell_area_um2,5770.6
ght_top_eco1,core_area_um2,69065.8
ght_top_eco1,die_area_um2,70237.8
ght_top_eco1,excepted_endpoints,2806
ght_top_eco1,exceptions,29
ght_top_eco1,hold_slack_ns,0.007836
ght_top_eco1,max_delays_ns,31.111
ght_top_eco1,period_ns,1.111
ght_top_eco1,power_mw,182.933
ght_top_eco1,setup_slack_ns,0.032454
ght_top_eco1,synth_cells,25187
ght_top_eco1,timed_endpoints,80816
ght_top_eco1,wire_length_um,541943
