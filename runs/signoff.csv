name,figure,value
braintree_cqm,bench_cycles,22733
braintree_cqm,bench_dual_slice_events_per_kcycle,2000
braintree_cqm,bench_load_done_ns,17569
braintree_cqm,bench_single_ring_events_per_kcycle,1002
braintree_cqm,bench_stream_end_ns,21570
braintree_cqm,bench_uncontended_latency_cycles,11
braintree_cqm,cell_area_um2,6831.87
braintree_cqm,core_area_um2,74847.9
braintree_cqm,die_area_um2,75224.6
braintree_cqm,excepted_endpoints,4480
braintree_cqm,exceptions,16
braintree_cqm,hold_slack_ns,0.004476
braintree_cqm,max_delays_ns,9
braintree_cqm,period_ns,1
braintree_cqm,power_mw,187.877
braintree_cqm,setup_slack_ns,0.040916
braintree_cqm,synth_cells,27527
braintree_cqm,timed_endpoints,43097
braintree_cqm,wire_length_um,890117
cqm_slice,bench_cycles,22733
cqm_slice,bench_dual_slice_events_per_kcycle,2000
cqm_slice,bench_load_done_ns,17569
cqm_slice,bench_single_ring_events_per_kcycle,1002
cqm_slice,bench_stream_end_ns,21570
cqm_slice,bench_uncontended_latency_cycles,11
cqm_slice,cell_area_um2,3617.31
cqm_slice,core_area_um2,8016.67
cqm_slice,die_area_um2,8161.53
cqm_slice,excepted_endpoints,4
cqm_slice,exceptions,5
cqm_slice,hold_slack_ns,0.007412
cqm_slice,period_ns,1
cqm_slice,power_mw,33.9532
cqm_slice,setup_slack_ns,0.050327
cqm_slice,synth_cells,17636
cqm_slice,timed_endpoints,25692
cqm_slice,wire_length_um,154674
