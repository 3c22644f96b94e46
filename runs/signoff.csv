name,figure,value
spc,bench_cycles,10421
spc,bench_gain_latency_cycles,18
spc,bench_sample_latency_cycles,4
spc,bench_samples_per_cycle,2
spc,cell_area_um2,14492.4
spc,core_area_um2,35709.7
spc,die_area_um2,36542.3
spc,die_aspect,1.39426
spc,excepted_endpoints,0
spc,exceptions,2
spc,hold_slack_ns,0.016161
spc,period_ns,0.889
spc,power_mw,77.0436
spc,setup_slack_ns,0.026346
spc,synth_cells,96763
spc,timed_endpoints,40144
spc,wire_length_um,596612
spc_pause,bench_cycles,10421
spc_pause,bench_gain_latency_cycles,18
spc_pause,bench_sample_latency_cycles,4
spc_pause,bench_samples_per_cycle,2
spc_pause,cell_area_um2,14261.5
spc_pause,core_area_um2,35709.7
spc_pause,die_area_um2,36542.3
spc_pause,die_aspect,1.39426
spc_pause,excepted_endpoints,0
spc_pause,exceptions,2
spc_pause,hold_slack_ns,0.011672
spc_pause,period_ns,0.889
spc_pause,power_mw,83.8246
spc_pause,setup_slack_ns,0.013439
spc_pause,synth_cells,95188
spc_pause,timed_endpoints,39030
spc_pause,wire_length_um,592377
