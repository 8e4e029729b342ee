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
