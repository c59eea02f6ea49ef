name,figure,value
srpe,bench_hit_latency_cycles,10
srpe,bench_port_hits_per_cycle,4
srpe,bench_slice_hits_per_cycle,1
srpe,cell_area_um2,13778.6
srpe,core_area_um2,156393
srpe,die_area_um2,157336
srpe,excepted_endpoints,790
srpe,exceptions,14
srpe,hold_slack_ns,-0.003224
srpe,max_delays_ns,0.941
srpe,period_ns,0.941
srpe,power_mw,312.82
srpe,setup_slack_ns,0.006596
srpe,synth_cells,54680
srpe,timed_endpoints,91341
srpe,wire_length_um,1.12078e+06
srpe_slice,bench_hit_latency_cycles,12
srpe_slice,bench_port_hits_per_cycle,4
srpe_slice,bench_slice_hits_per_cycle,1
srpe_slice,cell_area_um2,4317.34
srpe_slice,core_area_um2,12869.4
srpe_slice,die_area_um2,13121
srpe_slice,excepted_endpoints,0
srpe_slice,exceptions,4
srpe_slice,hold_slack_ns,0.008309
srpe_slice,period_ns,0.941
srpe_slice,power_mw,38.0019
srpe_slice,setup_slack_ns,0.025444
srpe_slice,synth_cells,24322
srpe_slice,timed_endpoints,23476
srpe_slice,wire_length_um,163230
srpe_slice_eco,bench_hit_latency_cycles,11
srpe_slice_eco,bench_port_hits_per_cycle,4
srpe_slice_eco,bench_slice_hits_per_cycle,1
srpe_slice_eco,cell_area_um2,4416.78
srpe_slice_eco,core_area_um2,12869.4
srpe_slice_eco,die_area_um2,13121
srpe_slice_eco,excepted_endpoints,0
srpe_slice_eco,exceptions,4
srpe_slice_eco,hold_slack_ns,0.002472
srpe_slice_eco,period_ns,0.941
srpe_slice_eco,power_mw,37.6965
srpe_slice_eco,setup_slack_ns,0.009583
srpe_slice_eco,synth_cells,24242
srpe_slice_eco,timed_endpoints,23472
srpe_slice_eco,wire_length_um,162502
