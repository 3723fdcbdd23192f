name,figure,value
tdi_core,bench_bist_cycles,10274
tdi_core,bench_cycles,96104
tdi_core,bench_frame_cycles,1148
tdi_core,bench_latency_cycles,12
tdi_core,cell_area_um2,788473
tdi_core,core_area_um2,3.7383e+06
tdi_core,die_area_um2,3.77908e+06
tdi_core,excepted_endpoints,5832
tdi_core,exceptions,21
tdi_core,hold_slack_ns,0.116384
tdi_core,max_delays_ns,15
tdi_core,multicycles,32
tdi_core,period_ns,8
tdi_core,power_mw,39.4883
tdi_core,setup_slack_ns,0.476713
tdi_core,synth_cells,35832
tdi_core,timed_endpoints,56155
tdi_core,wire_length_um,2.42658e+06
tdi_core_eco1,bench_bist_cycles,10274
tdi_core_eco1,bench_cycles,96104
tdi_core_eco1,bench_frame_cycles,1148
tdi_core_eco1,bench_latency_cycles,12
tdi_core_eco1,cell_area_um2,772659
tdi_core_eco1,core_area_um2,3.7383e+06
tdi_core_eco1,die_area_um2,3.77908e+06
tdi_core_eco1,excepted_endpoints,5784
tdi_core_eco1,exceptions,21
tdi_core_eco1,hold_slack_ns,0.119004
tdi_core_eco1,max_delays_ns,8
tdi_core_eco1,multicycles,32
tdi_core_eco1,period_ns,8.695
tdi_core_eco1,power_mw,36.419
tdi_core_eco1,setup_slack_ns,0.33219
tdi_core_eco1,synth_cells,35753
tdi_core_eco1,timed_endpoints,55962
tdi_core_eco1,wire_length_um,2.46287e+06
tignish,bench_bist_cycles,10274
tignish,bench_cycles,96104
tignish,bench_frame_cycles,1148
tignish,bench_latency_cycles,12
tignish,cell_area_um2,502.589
tignish,core_area_um2,3.85239e+06
tignish,die_area_um2,7.31162e+06
tignish,excepted_endpoints,44
tignish,exceptions,13
tignish,hold_slack_ns,0.581188
tignish,latency_spread_cycles,0
tignish,max_delays_ns,8
tignish,multicycles,32
tignish,period_ns,8
tignish,power_mw,49.4128
tignish,setup_slack_ns,0.527634
tignish,synth_cells,46
tignish,timed_endpoints,103
tignish,wire_length_um,8851.45
tignish_eco1,bench_bist_cycles,10274
tignish_eco1,bench_cycles,96104
tignish_eco1,bench_frame_cycles,1148
tignish_eco1,bench_latency_cycles,12
tignish_eco1,cell_area_um2,502.589
tignish_eco1,core_area_um2,3.85239e+06
tignish_eco1,die_area_um2,7.31162e+06
tignish_eco1,excepted_endpoints,44
tignish_eco1,exceptions,13
tignish_eco1,hold_slack_ns,0.521314
tignish_eco1,latency_spread_cycles,0
tignish_eco1,max_delays_ns,8
tignish_eco1,multicycles,32
tignish_eco1,period_ns,8.695
tignish_eco1,power_mw,45.7153
tignish_eco1,setup_slack_ns,0.153005
tignish_eco1,synth_cells,46
tignish_eco1,timed_endpoints,103
tignish_eco1,wire_length_um,8853.22
