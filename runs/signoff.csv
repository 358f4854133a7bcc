name,figure,value
sge,bench_cycles_per_particle_order4,16
sge,bench_cycles_per_particle_order6,54
sge,bench_lanes,4
sge,bench_latency_order4,39
sge,bench_latency_order6,83
sge,cell_area_um2,8719.57
sge,core_area_um2,35000.7
sge,die_area_um2,36652.6
sge,excepted_endpoints,936
sge,exceptions,10
sge,hold_slack_ns,0.00333
sge,lane_cycles_order4,64
sge,lane_cycles_order6,216
sge,max_delays_ns,10.8888
sge,period_ns,0.8888
sge,power_mw,58.7783
sge,setup_slack_ns,0.00313
sge,synth_cells,54276
sge,timed_endpoints,42833
sge,wire_length_um,405384
sge_eco,bench_cycles_per_particle_order4,16
sge_eco,bench_cycles_per_particle_order6,54
sge_eco,bench_lanes,4
sge_eco,bench_latency_order4,39
sge_eco,bench_latency_order6,83
sge_eco,cell_area_um2,8689.32
sge_eco,core_area_um2,35000.7
sge_eco,die_area_um2,36652.6
sge_eco,excepted_endpoints,932
sge_eco,exceptions,10
sge_eco,hold_slack_ns,0.004677
sge_eco,lane_cycles_order4,64
sge_eco,lane_cycles_order6,216
sge_eco,max_delays_ns,10.8888
sge_eco,period_ns,0.8888
sge_eco,power_mw,77.7091
sge_eco,setup_slack_ns,0.009271
sge_eco,synth_cells,54128
sge_eco,timed_endpoints,43626
sge_eco,wire_length_um,384758
sge_feco,bench_cycles_per_particle_order4,16
sge_feco,bench_cycles_per_particle_order6,54
sge_feco,bench_lanes,4
sge_feco,bench_latency_order4,39
sge_feco,bench_latency_order6,83
sge_feco,cell_area_um2,8690.02
sge_feco,core_area_um2,35000.7
sge_feco,die_area_um2,36652.6
sge_feco,excepted_endpoints,934
sge_feco,exceptions,10
sge_feco,hold_slack_ns,0.004595
sge_feco,lane_cycles_order4,64
sge_feco,lane_cycles_order6,216
sge_feco,max_delays_ns,10.8888
sge_feco,period_ns,0.8888
sge_feco,power_mw,77.7111
sge_feco,setup_slack_ns,0.010173
sge_feco,synth_cells,54486
sge_feco,timed_endpoints,43632
sge_feco,wire_length_um,385079
