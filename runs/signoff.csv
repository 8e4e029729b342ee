name,figure,value
htt,bench_latency_cycles,20
htt,bench_throughput_mhits,30.03
htt,cell_area_um2,1.05054e+06
htt,core_area_um2,4.87692e+06
htt,die_area_um2,4.97507e+06
htt,excepted_endpoints,0
htt,exceptions,2
htt,hold_slack_ns,0.070293
htt,period_ns,8.3167
htt,power_mw,96.9156
htt,setup_slack_ns,0.771196
htt,synth_cells,33466
htt,timed_endpoints,40270
htt,wire_length_um,3.69383e+06
htt-respin,bench_latency_cycles,20
htt-respin,bench_throughput_mhits,30.03
htt-respin,cell_area_um2,1.05054e+06
htt-respin,core_area_um2,4.87692e+06
htt-respin,die_area_um2,4.97507e+06
htt-respin,excepted_endpoints,0
htt-respin,exceptions,2
htt-respin,hold_slack_ns,0.06322
htt-respin,period_ns,8.3167
htt-respin,power_mw,96.9305
htt-respin,setup_slack_ns,0.771378
htt-respin,synth_cells,33687
htt-respin,timed_endpoints,40270
htt-respin,wire_length_um,3.70549e+06
htt8,bench_latency_cycles,20
htt8,bench_throughput_mhits,20.001
htt8,cell_area_um2,898591
htt8,core_area_um2,4.69404e+06
htt8,die_area_um2,4.79034e+06
htt8,excepted_endpoints,0
htt8,exceptions,2
htt8,hold_slack_ns,0.068916
htt8,period_ns,8.3167
htt8,power_mw,78.0531
htt8,setup_slack_ns,1.32829
htt8,synth_cells,30405
htt8,timed_endpoints,34242
htt8,wire_length_um,3.10371e+06
htt8-respin,bench_latency_cycles,20
htt8-respin,bench_throughput_mhits,20.001
htt8-respin,cell_area_um2,898591
htt8-respin,core_area_um2,4.69404e+06
htt8-respin,die_area_um2,4.79034e+06
htt8-respin,excepted_endpoints,0
htt8-respin,exceptions,2
htt8-respin,hold_slack_ns,0.069034
htt8-respin,period_ns,8.3167
htt8-respin,power_mw,78.062
htt8-respin,setup_slack_ns,1.32829
htt8-respin,synth_cells,29711
htt8-respin,timed_endpoints,34242
htt8-respin,wire_length_um,3.11169e+06
