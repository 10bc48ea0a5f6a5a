name,figure,value
sfc_channel,bench_latency_cycles,17
sfc_channel,bench_load_end_ns,37505.9
sfc_channel,bench_load_start_ns,19698.5
sfc_channel,bench_sample_cycles,8
sfc_channel,cell_area_um2,478495
sfc_channel,core_area_um2,1.35736e+06
sfc_channel,die_area_um2,1.39401e+06
sfc_channel,excepted_endpoints,0
sfc_channel,exceptions,6
sfc_channel,hold_slack_ns,-0.049997
sfc_channel,period_ns,8.695
sfc_channel,power_mw,92.0647
sfc_channel,setup_slack_ns,0.09285
sfc_channel,synth_cells,17781
sfc_channel,timed_endpoints,24948
sfc_channel,wire_length_um,1.25502e+06
