name,figure,value
ramus_sfc,bench_latency_cycles,17
ramus_sfc,bench_load_end_ns,37505.9
ramus_sfc,bench_load_start_ns,19698.5
ramus_sfc,bench_mbist_cycles,10273
ramus_sfc,bench_sample_cycles,8
ramus_sfc,cell_area_um2,293281
ramus_sfc,core_area_um2,9.94924e+06
ramus_sfc,die_area_um2,1.04384e+07
ramus_sfc,excepted_endpoints,758
ramus_sfc,exceptions,11
ramus_sfc,hold_slack_ns,0.052333
ramus_sfc,max_delays_ns,24.3475
ramus_sfc,period_ns,8.695
ramus_sfc,power_mw,391.676
ramus_sfc,setup_slack_ns,0.078063
ramus_sfc,synth_cells,5179
ramus_sfc,timed_endpoints,17070
ramus_sfc,wire_length_um,2.25482e+06
sfc_channel,bench_latency_cycles,17
sfc_channel,bench_load_end_ns,37505.9
sfc_channel,bench_load_start_ns,19698.5
sfc_channel,bench_mbist_cycles,10273
sfc_channel,bench_sample_cycles,8
sfc_channel,cell_area_um2,481077
sfc_channel,core_area_um2,1.35736e+06
sfc_channel,die_area_um2,1.39401e+06
sfc_channel,excepted_endpoints,0
sfc_channel,exceptions,6
sfc_channel,hold_slack_ns,0.003185
sfc_channel,period_ns,8.695
sfc_channel,power_mw,91.1649
sfc_channel,setup_slack_ns,0.061728
sfc_channel,synth_cells,17780
sfc_channel,timed_endpoints,24948
sfc_channel,wire_length_um,1.22745e+06
