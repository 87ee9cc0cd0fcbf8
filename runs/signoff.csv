name,figure,value
glen_spm,bench_dma_read_gbps,17.06
glen_spm,bench_dma_write_gbps,17.06
glen_spm,bench_port_gbps,136.46
glen_spm,bench_read_latency_cycles,5
glen_spm,cell_area_um2,13587.5
glen_spm,core_area_um2,316641
glen_spm,die_area_um2,317861
glen_spm,excepted_endpoints,353
glen_spm,exceptions,11
glen_spm,hold_slack_ns,-0.275074
glen_spm,max_delays_ns,10.938
glen_spm,period_ns,0.938
glen_spm,power_mw,553.225
glen_spm,setup_slack_ns,-1.61482
glen_spm,synth_cells,58281
glen_spm,timed_endpoints,85018
glen_spm,wire_length_um,4.31677e+06
spm_group,bench_dma_read_gbps,17.06
spm_group,bench_dma_write_gbps,17.06
spm_group,bench_port_gbps,136.46
spm_group,bench_read_latency_cycles,5
spm_group,cell_area_um2,3161.29
spm_group,core_area_um2,16723.5
spm_group,die_area_um2,16976.3
spm_group,excepted_endpoints,0
spm_group,exceptions,2
spm_group,hold_slack_ns,-0.000158
spm_group,period_ns,0.938
spm_group,power_mw,61.3862
spm_group,setup_slack_ns,-0.017671
spm_group,synth_cells,14819
spm_group,timed_endpoints,17304
spm_group,wire_length_um,512132
