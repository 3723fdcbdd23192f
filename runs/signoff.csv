name,figure,value
tdi_core,bench_bist_cycles,10274
tdi_core,bench_cycles,95717
tdi_core,bench_frame_cycles,1148
tdi_core,bench_latency_cycles,12
tdi_core,cell_area_um2,849620
tdi_core,core_area_um2,3.89086e+06
tdi_core,die_area_um2,3.93806e+06
tdi_core,excepted_endpoints,6868
tdi_core,exceptions,21
tdi_core,hold_slack_ns,0.086277
tdi_core,max_delays_ns,8
tdi_core,multicycles,32
tdi_core,period_ns,8.695
tdi_core,power_mw,71.8011
tdi_core,setup_slack_ns,0.431129
tdi_core,synth_cells,41033
tdi_core,timed_endpoints,61206
tdi_core,wire_length_um,2.47839e+06
