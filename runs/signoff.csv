name,figure,value
pfm,bench_latency_cycles,6
pfm,bench_throughput_mbps,3760.28
pfm,cell_area_um2,549878
pfm,core_area_um2,2.63583e+06
pfm,die_area_um2,2.75315e+06
pfm,excepted_endpoints,6288
pfm,exceptions,17
pfm,hold_slack_ns,0.027961
pfm,max_delays_ns,64.51
pfm,period_ns,8.51
pfm,power_mw,73.7656
pfm,setup_slack_ns,0.064531
pfm,synth_cells,26821
pfm,timed_endpoints,20901
pfm,wire_length_um,2.55398e+06
