name,figure,value
aboyne_obe,bench_accepted_per_kcycle,1000
aboyne_obe,bench_latency_cycles,16
aboyne_obe,cell_area_um2,2433.11
aboyne_obe,core_area_um2,101181
aboyne_obe,die_area_um2,102654
aboyne_obe,excepted_endpoints,332
aboyne_obe,exceptions,16
aboyne_obe,hold_slack_ns,0.003931
aboyne_obe,max_delays_ns,14.943
aboyne_obe,period_ns,0.943
aboyne_obe,power_mw,372.104
aboyne_obe,setup_slack_ns,0.018136
aboyne_obe,synth_cells,9810
aboyne_obe,timed_endpoints,18826
aboyne_obe,wire_length_um,236098
aboyne_obe_eco,bench_accepted_per_kcycle,1000
aboyne_obe_eco,bench_latency_cycles,16
aboyne_obe_eco,cell_area_um2,2433.11
aboyne_obe_eco,core_area_um2,101181
aboyne_obe_eco,die_area_um2,102654
aboyne_obe_eco,excepted_endpoints,332
aboyne_obe_eco,exceptions,16
aboyne_obe_eco,hold_slack_ns,0.003931
aboyne_obe_eco,max_delays_ns,14.943
aboyne_obe_eco,period_ns,0.943
aboyne_obe_eco,power_mw,371.984
aboyne_obe_eco,setup_slack_ns,0.018136
aboyne_obe_eco,synth_cells,9810
aboyne_obe_eco,timed_endpoints,18842
aboyne_obe_eco,wire_length_um,236098
obe_slice,bench_accepted_per_kcycle,1000
obe_slice,bench_latency_cycles,16
obe_slice,cell_area_um2,5188.09
obe_slice,core_area_um2,13206.5
obe_slice,die_area_um2,13716.4
obe_slice,excepted_endpoints,0
obe_slice,exceptions,4
obe_slice,hold_slack_ns,0.00203
obe_slice,period_ns,0.943
obe_slice,power_mw,82.584
obe_slice,setup_slack_ns,0.035781
obe_slice,synth_cells,24850
obe_slice,timed_endpoints,37022
obe_slice,wire_length_um,270166
obe_slice_eco,bench_accepted_per_kcycle,1000
obe_slice_eco,bench_latency_cycles,16
obe_slice_eco,cell_area_um2,5202.77
obe_slice_eco,cells_added_or_moved,124
obe_slice_eco,core_area_um2,13206.5
obe_slice_eco,die_area_um2,13716.4
obe_slice_eco,excepted_endpoints,0
obe_slice_eco,exceptions,4
obe_slice_eco,hold_slack_ns,0.002652
obe_slice_eco,period_ns,0.943
obe_slice_eco,power_mw,82.5568
obe_slice_eco,setup_slack_ns,0.027285
obe_slice_eco,synth_cells,24700
obe_slice_eco,timed_endpoints,37058
obe_slice_eco,wire_length_um,271354
