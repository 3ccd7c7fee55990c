name,figure,value
braintree_cqm,bench_cycles,22733
braintree_cqm,bench_dual_slice_events_per_kcycle,2000
braintree_cqm,bench_load_done_ns,17569
braintree_cqm,bench_single_ring_events_per_kcycle,1002
braintree_cqm,bench_stream_end_ns,21570
braintree_cqm,bench_uncontended_latency_cycles,11
braintree_cqm,cell_area_um2,6676.15
braintree_cqm,core_area_um2,74847.9
braintree_cqm,die_area_um2,75224.6
braintree_cqm,excepted_endpoints,3176
braintree_cqm,exceptions,16
braintree_cqm,hold_slack_ns,0.003763
braintree_cqm,max_delays_ns,9
braintree_cqm,period_ns,1
braintree_cqm,power_mw,185.337
braintree_cqm,setup_slack_ns,0.046642
braintree_cqm,synth_cells,27295
braintree_cqm,timed_endpoints,42837
braintree_cqm,wire_length_um,891168
braintree_cqm_1_2,bench_cycles,22733
braintree_cqm_1_2,bench_dual_slice_events_per_kcycle,2000
braintree_cqm_1_2,bench_load_done_ns,17569
braintree_cqm_1_2,bench_single_ring_events_per_kcycle,1002
braintree_cqm_1_2,bench_stream_end_ns,21570
braintree_cqm_1_2,bench_uncontended_latency_cycles,11
braintree_cqm_1_2,cell_area_um2,6676.15
braintree_cqm_1_2,core_area_um2,74847.9
braintree_cqm_1_2,die_area_um2,75224.6
braintree_cqm_1_2,excepted_endpoints,3176
braintree_cqm_1_2,exceptions,16
braintree_cqm_1_2,hold_slack_ns,0.003763
braintree_cqm_1_2,max_delays_ns,9
braintree_cqm_1_2,period_ns,1
braintree_cqm_1_2,power_mw,185.337
braintree_cqm_1_2,setup_slack_ns,0.046642
braintree_cqm_1_2,synth_cells,27295
braintree_cqm_1_2,timed_endpoints,42837
braintree_cqm_1_2,wire_length_um,891168
cqm_slice,bench_cycles,22733
cqm_slice,bench_dual_slice_events_per_kcycle,2000
cqm_slice,bench_load_done_ns,17569
cqm_slice,bench_single_ring_events_per_kcycle,1002
cqm_slice,bench_stream_end_ns,21570
cqm_slice,bench_uncontended_latency_cycles,11
cqm_slice,cell_area_um2,3317.99
cqm_slice,core_area_um2,8016.67
cqm_slice,die_area_um2,8161.53
cqm_slice,excepted_endpoints,4
cqm_slice,exceptions,5
cqm_slice,hold_slack_ns,0.005559
cqm_slice,period_ns,1
cqm_slice,power_mw,33.4763
cqm_slice,setup_slack_ns,0.048794
cqm_slice,synth_cells,15448
cqm_slice,timed_endpoints,24672
cqm_slice,wire_length_um,143132
cqm_slice_1_2,bench_cycles,22733
cqm_slice_1_2,bench_dual_slice_events_per_kcycle,2000
cqm_slice_1_2,bench_load_done_ns,17569
cqm_slice_1_2,bench_single_ring_events_per_kcycle,1002
cqm_slice_1_2,bench_stream_end_ns,21570
cqm_slice_1_2,bench_uncontended_latency_cycles,11
cqm_slice_1_2,cell_area_um2,3317.99
cqm_slice_1_2,core_area_um2,8016.67
cqm_slice_1_2,die_area_um2,8161.53
cqm_slice_1_2,excepted_endpoints,4
cqm_slice_1_2,exceptions,5
cqm_slice_1_2,hold_slack_ns,0.005559
cqm_slice_1_2,period_ns,1
cqm_slice_1_2,power_mw,33.4763
cqm_slice_1_2,setup_slack_ns,0.048794
cqm_slice_1_2,synth_cells,15448
cqm_slice_1_2,timed_endpoints,24672
cqm_slice_1_2,wire_length_um,143132
