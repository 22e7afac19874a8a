name,figure,value
aboyne_obe,bench_accepted_per_kcycle,1000
aboyne_obe,bench_latency_cycles,16
aboyne_obe,cell_area_um2,3023.95
aboyne_obe,core_area_um2,101181
aboyne_obe,die_area_um2,102654
aboyne_obe,excepted_endpoints,976
aboyne_obe,exceptions,17
aboyne_obe,hold_slack_ns,0.002549
aboyne_obe,max_delays_ns,14.943
aboyne_obe,period_ns,0.943
aboyne_obe,power_mw,373.282
aboyne_obe,setup_slack_ns,0.059622
aboyne_obe,synth_cells,11281
aboyne_obe,timed_endpoints,22906
aboyne_obe,wire_length_um,287742
aboyne_obe_eco,bench_accepted_per_kcycle,1000
aboyne_obe_eco,bench_latency_cycles,16
aboyne_obe_eco,cell_area_um2,3023.95
aboyne_obe_eco,core_area_um2,101181
aboyne_obe_eco,die_area_um2,102654
aboyne_obe_eco,excepted_endpoints,976
aboyne_obe_eco,exceptions,17
aboyne_obe_eco,hold_slack_ns,0.002549
aboyne_obe_eco,max_delays_ns,14.943
aboyne_obe_eco,period_ns,0.943
aboyne_obe_eco,power_mw,373.254
aboyne_obe_eco,setup_slack_ns,0.059622
aboyne_obe_eco,synth_cells,11281
aboyne_obe_eco,timed_endpoints,22922
aboyne_obe_eco,wire_length_um,287742
aboyne_obe_eco2,bench_accepted_per_kcycle,1000
aboyne_obe_eco2,bench_latency_cycles,16
aboyne_obe_eco2,cell_area_um2,3023.95
aboyne_obe_eco2,core_area_um2,101181
aboyne_obe_eco2,die_area_um2,102654
aboyne_obe_eco2,excepted_endpoints,976
aboyne_obe_eco2,exceptions,17
aboyne_obe_eco2,hold_slack_ns,0.002549
aboyne_obe_eco2,max_delays_ns,14.943
aboyne_obe_eco2,period_ns,0.943
aboyne_obe_eco2,power_mw,373.062
aboyne_obe_eco2,setup_slack_ns,0.059622
aboyne_obe_eco2,synth_cells,11281
aboyne_obe_eco2,timed_endpoints,22922
aboyne_obe_eco2,wire_length_um,287742
aboyne_obe_fast,bench_accepted_per_kcycle,1000
aboyne_obe_fast,bench_latency_cycles,16
aboyne_obe_fast,cell_area_um2,3076.66
aboyne_obe_fast,core_area_um2,101181
aboyne_obe_fast,die_area_um2,102654
aboyne_obe_fast,excepted_endpoints,976
aboyne_obe_fast,exceptions,17
aboyne_obe_fast,hold_slack_ns,0.004385
aboyne_obe_fast,max_delays_ns,14.869
aboyne_obe_fast,period_ns,0.869
aboyne_obe_fast,power_mw,404.341
aboyne_obe_fast,setup_slack_ns,0.026134
aboyne_obe_fast,synth_cells,11295
aboyne_obe_fast,timed_endpoints,22922
aboyne_obe_fast,wire_length_um,293466
obe_slice,bench_accepted_per_kcycle,1000
obe_slice,bench_latency_cycles,16
obe_slice,cell_area_um2,5222.31
obe_slice,core_area_um2,13206.5
obe_slice,die_area_um2,13716.4
obe_slice,excepted_endpoints,0
obe_slice,exceptions,4
obe_slice,hold_slack_ns,0.003853
obe_slice,period_ns,0.943
obe_slice,power_mw,82.5927
obe_slice,setup_slack_ns,0.02927
obe_slice,synth_cells,24850
obe_slice,timed_endpoints,37066
obe_slice,wire_length_um,278366
obe_slice_eco,bench_accepted_per_kcycle,1000
obe_slice_eco,bench_latency_cycles,16
obe_slice_eco,cell_area_um2,5237.11
obe_slice_eco,cells_added_or_moved,127
obe_slice_eco,core_area_um2,13206.5
obe_slice_eco,die_area_um2,13716.4
obe_slice_eco,excepted_endpoints,0
obe_slice_eco,exceptions,4
obe_slice_eco,hold_slack_ns,0.0031
obe_slice_eco,period_ns,0.943
obe_slice_eco,power_mw,82.5931
obe_slice_eco,setup_slack_ns,0.017845
obe_slice_eco,synth_cells,24700
obe_slice_eco,timed_endpoints,37102
obe_slice_eco,wire_length_um,279606
obe_slice_eco2,bench_accepted_per_kcycle,1000
obe_slice_eco2,bench_latency_cycles,16
obe_slice_eco2,cell_area_um2,5237.11
obe_slice_eco2,core_area_um2,13206.5
obe_slice_eco2,die_area_um2,13716.4
obe_slice_eco2,excepted_endpoints,0
obe_slice_eco2,exceptions,4
obe_slice_eco2,hold_slack_ns,0.003014
obe_slice_eco2,period_ns,0.943
obe_slice_eco2,power_mw,82.5445
obe_slice_eco2,setup_slack_ns,0.016619
obe_slice_eco2,synth_cells,24563
obe_slice_eco2,timed_endpoints,37102
obe_slice_eco2,wire_length_um,279825
obe_slice_fast,bench_accepted_per_kcycle,1000
obe_slice_fast,bench_latency_cycles,16
obe_slice_fast,cell_area_um2,5257.74
obe_slice_fast,core_area_um2,13206.5
obe_slice_fast,die_area_um2,13716.4
obe_slice_fast,excepted_endpoints,0
obe_slice_fast,exceptions,4
obe_slice_fast,hold_slack_ns,0.003554
obe_slice_fast,period_ns,0.869
obe_slice_fast,power_mw,89.3961
obe_slice_fast,setup_slack_ns,0.029796
obe_slice_fast,synth_cells,24252
obe_slice_fast,timed_endpoints,37102
obe_slice_fast,wire_length_um,236489
