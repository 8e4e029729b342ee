name,figure,value
htt,bench_latency_cycles,20
htt,bench_throughput_mhits,30.03
htt,cell_area_um2,1.24493e+06
htt,core_area_um2,4.87692e+06
htt,die_area_um2,4.97507e+06
htt,excepted_endpoints,0
htt,exceptions,2
htt,hold_slack_ns,0.080101
htt,period_ns,8.3167
htt,power_mw,99.4855
htt,setup_slack_ns,1.30863
htt,synth_cells,40260
htt,timed_endpoints,47116
htt,wire_length_um,4.88883e+06
htt-respin,bench_latency_cycles,20
htt-respin,bench_throughput_mhits,30.03
htt-respin,cell_area_um2,1.24493e+06
htt-respin,core_area_um2,4.87692e+06
htt-respin,die_area_um2,4.97507e+06
htt-respin,excepted_endpoints,0
htt-respin,exceptions,2
htt-respin,hold_slack_ns,0.080099
htt-respin,period_ns,8.3167
htt-respin,power_mw,99.5038
htt-respin,setup_slack_ns,1.30792
htt-respin,synth_cells,39003
htt-respin,timed_endpoints,47116
htt-respin,wire_length_um,4.90029e+06
htt8,bench_latency_cycles,20
htt8,bench_throughput_mhits,20.001
htt8,cell_area_um2,1.04367e+06
htt8,core_area_um2,4.69404e+06
htt8,die_area_um2,4.79034e+06
htt8,excepted_endpoints,0
htt8,exceptions,2
htt8,hold_slack_ns,0.080258
htt8,period_ns,8.3167
htt8,power_mw,79.7509
htt8,setup_slack_ns,0.864076
htt8,synth_cells,34292
htt8,timed_endpoints,40296
htt8,wire_length_um,4.2079e+06
htt8-respin,bench_latency_cycles,20
htt8-respin,bench_throughput_mhits,20.001
htt8-respin,cell_area_um2,1.04367e+06
htt8-respin,core_area_um2,4.69404e+06
htt8-respin,die_area_um2,4.79034e+06
htt8-respin,excepted_endpoints,0
htt8-respin,exceptions,2
htt8-respin,hold_slack_ns,0.080604
htt8-respin,period_ns,8.3167
htt8-respin,power_mw,79.7602
htt8-respin,setup_slack_ns,0.664308
htt8-respin,synth_cells,35458
htt8-respin,timed_endpoints,40296
htt8-respin,wire_length_um,4.21806e+06
