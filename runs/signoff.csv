name,figure,value
htt,bench_latency_cycles,20
htt,bench_throughput_mhits,30.03
htt,cell_area_um2,1.1226e+06
htt,core_area_um2,4.87692e+06
htt,die_area_um2,4.97507e+06
htt,excepted_endpoints,0
htt,exceptions,2
htt,hold_slack_ns,0.066249
htt,period_ns,8.3167
htt,power_mw,134.266
htt,setup_slack_ns,1.34911
htt,synth_cells,43577
htt,timed_endpoints,39840
htt,wire_length_um,3.75465e+06
