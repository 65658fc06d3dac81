name,figure,value
stlf,bench_cycles,4932
stlf,bench_intake_beats_per_cycle,1
stlf,bench_intake_cycles_per_group,4.96
stlf,bench_load_latency_cycles,8
stlf,bench_load_sectors_per_cycle,4
stlf,bench_onebeat_groups_per_cycle,0.514
stlf,cell_area_um2,13268.3
stlf,core_area_um2,132915
stlf,die_area_um2,134568
stlf,excepted_endpoints,1200
stlf,exceptions,16
stlf,hold_slack_ns,0.007569
stlf,max_delays_ns,10.909
stlf,multicycles,3
stlf,period_ns,0.909
stlf,power_mw,114.769
stlf,setup_slack_ns,0.011152
stlf,synth_cells,58312
stlf,timed_endpoints,81966
stlf,wire_length_um,1.42703e+06
stlf_slice,bench_cycles,4932
stlf_slice,bench_intake_beats_per_cycle,1
stlf_slice,bench_intake_cycles_per_group,4.96
stlf_slice,bench_load_latency_cycles,8
stlf_slice,bench_load_sectors_per_cycle,4
stlf_slice,bench_onebeat_groups_per_cycle,0.514
stlf_slice,cell_area_um2,5100.87
stlf_slice,core_area_um2,10241.1
stlf_slice,die_area_um2,10714.7
stlf_slice,excepted_endpoints,1294
stlf_slice,exceptions,9
stlf_slice,hold_slack_ns,0.006022
stlf_slice,max_delays_ns,10.909
stlf_slice,period_ns,0.909
stlf_slice,power_mw,21.4853
stlf_slice,setup_slack_ns,0.004233
stlf_slice,synth_cells,26943
stlf_slice,timed_endpoints,37589
stlf_slice,wire_length_um,297373
