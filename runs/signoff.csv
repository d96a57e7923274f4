name,figure,value
pfm,bench_latency_cycles,6
pfm,bench_throughput_mbps,3760.28
pfm,cell_area_um2,577968
pfm,core_area_um2,2.63583e+06
pfm,die_area_um2,2.75315e+06
pfm,die_aspect,1.39991
pfm,excepted_endpoints,6296
pfm,exceptions,17
pfm,hold_slack_ns,0.052112
pfm,max_delays_ns,64.51
pfm,period_ns,8.51
pfm,power_mw,74.7981
pfm,setup_slack_ns,0.051648
pfm,synth_cells,26821
pfm,timed_endpoints,20905
pfm,wire_length_um,2.5863e+06
pfm_eco,bench_latency_cycles,6
pfm_eco,bench_throughput_mbps,3760.28
pfm_eco,cell_area_um2,574542
pfm_eco,core_area_um2,2.63583e+06
pfm_eco,die_area_um2,2.75315e+06
pfm_eco,die_aspect,1.39991
pfm_eco,excepted_endpoints,6296
pfm_eco,exceptions,17
pfm_eco,hold_slack_ns,0.053673
pfm_eco,max_delays_ns,64.51
pfm_eco,period_ns,8.51
pfm_eco,power_mw,75.5195
pfm_eco,setup_slack_ns,0.062922
pfm_eco,synth_cells,26821
pfm_eco,timed_endpoints,20905
pfm_eco,wire_length_um,2.58443e+06
pfm_interval,bench_latency_cycles,6
pfm_interval,bench_throughput_mbps,3760.28
pfm_interval,cell_area_um2,575094
pfm_interval,core_area_um2,2.63583e+06
pfm_interval,die_area_um2,2.75315e+06
pfm_interval,die_aspect,1.39991
pfm_interval,excepted_endpoints,6300
pfm_interval,exceptions,17
pfm_interval,hold_slack_ns,0.052982
pfm_interval,max_delays_ns,64.51
pfm_interval,period_ns,8.51
pfm_interval,power_mw,75.5022
pfm_interval,setup_slack_ns,0.084638
pfm_interval,synth_cells,26769
pfm_interval,timed_endpoints,20917
pfm_interval,wire_length_um,2.589e+06
pfm_power,bench_latency_cycles,6
pfm_power,bench_throughput_mbps,3760.28
pfm_power,cell_area_um2,542805
pfm_power,core_area_um2,2.63583e+06
pfm_power,die_area_um2,2.75315e+06
pfm_power,die_aspect,1.39991
pfm_power,excepted_endpoints,6300
pfm_power,exceptions,17
pfm_power,hold_slack_ns,0.0706
pfm_power,max_delays_ns,64.51
pfm_power,period_ns,8.51
pfm_power,power_mw,67.3362
pfm_power,setup_slack_ns,0.052236
pfm_power,synth_cells,26769
pfm_power,timed_endpoints,20917
pfm_power,wire_length_um,2.59118e+06
