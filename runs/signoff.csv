name,figure,value
pmr,bench_cycles_per_pixel,2
pmr,bench_latency_max_cycles,18
pmr,bench_latency_min_cycles,18
pmr,cell_area_um2,1.08194e+06
pmr,core_area_um2,2.91841e+06
pmr,die_area_um2,2.99308e+06
pmr,excepted_endpoints,14
pmr,exceptions,7
pmr,hold_slack_ns,0.050514
pmr,latency_spread_cycles,0
pmr,max_delays_ns,7.2727
pmr,period_ns,7.2727
pmr,power_mw,52.7171
pmr,setup_slack_ns,0.016803
pmr,synth_cells,109865
pmr,timed_endpoints,29296
pmr,wire_length_um,3.20784e+06
pmr-sat,bench_cycles_per_pixel,2
pmr-sat,bench_latency_max_cycles,18
pmr-sat,bench_latency_min_cycles,18
pmr-sat,cell_area_um2,1.05698e+06
pmr-sat,core_area_um2,2.91841e+06
pmr-sat,die_area_um2,2.99308e+06
pmr-sat,excepted_endpoints,14
pmr-sat,exceptions,7
pmr-sat,hold_slack_ns,0.015942
pmr-sat,latency_spread_cycles,0
pmr-sat,max_delays_ns,7.2727
pmr-sat,period_ns,7.2727
pmr-sat,power_mw,51.7985
pmr-sat,setup_slack_ns,0.188841
pmr-sat,synth_cells,109873
pmr-sat,timed_endpoints,29130
pmr-sat,wire_length_um,3.19911e+06
