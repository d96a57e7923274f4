name,figure,value
pfm,bench_latency_cycles,6
pfm,bench_throughput_mbps,3760.28
pfm,cell_area_um2,572108
pfm,core_area_um2,2.63583e+06
pfm,die_area_um2,2.75315e+06
pfm,die_aspect,1.39991
pfm,excepted_endpoints,6296
pfm,exceptions,17
pfm,hold_slack_ns,0.042935
pfm,max_delays_ns,64.51
pfm,period_ns,8.51
pfm,power_mw,74.7378
pfm,setup_slack_ns,0.010409
pfm,synth_cells,26821
pfm,timed_endpoints,20905
pfm,wire_length_um,2.57974e+06
