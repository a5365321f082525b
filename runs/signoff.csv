name,figure,value
rundu_vst,bench_command_interval_cycles,5.68
rundu_vst,bench_completion_interval_cycles,5.68
rundu_vst,bench_completion_latency_cycles,8
rundu_vst,bench_cycles,10430
rundu_vst,bench_lookup_latency_cycles,4
rundu_vst,cell_area_um2,9042.18
rundu_vst,core_area_um2,30620.8
rundu_vst,die_area_um2,55475.9
rundu_vst,excepted_endpoints,324
rundu_vst,exceptions,8
rundu_vst,hold_slack_ns,0.003618
rundu_vst,max_delays_ns,1
rundu_vst,period_ns,1
rundu_vst,power_mw,50.3711
rundu_vst,setup_slack_ns,0.031771
rundu_vst,synth_cells,38376
rundu_vst,timed_endpoints,54361
rundu_vst,wire_length_um,772407
rundu_vst-eco,bench_command_interval_cycles,5.68
rundu_vst-eco,bench_completion_interval_cycles,5.7
rundu_vst-eco,bench_completion_latency_cycles,8
rundu_vst-eco,bench_cycles,10177
rundu_vst-eco,bench_lookup_latency_cycles,4
rundu_vst-eco,cell_area_um2,8814.44
rundu_vst-eco,core_area_um2,30620.8
rundu_vst-eco,die_area_um2,55475.9
rundu_vst-eco,excepted_endpoints,324
rundu_vst-eco,exceptions,8
rundu_vst-eco,hold_slack_ns,0.005032
rundu_vst-eco,max_delays_ns,1.111
rundu_vst-eco,period_ns,1.111
rundu_vst-eco,power_mw,48.3647
rundu_vst-eco,setup_slack_ns,0.044196
rundu_vst-eco,synth_cells,38716
rundu_vst-eco,timed_endpoints,52005
rundu_vst-eco,wire_length_um,741564
