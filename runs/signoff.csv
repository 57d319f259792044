name,figure,value
waterbuck_mcp,bench_cycles,5995
waterbuck_mcp,bench_cycles_per_subblock,368
waterbuck_mcp,bench_cycles_per_subblock_vstep2,608
waterbuck_mcp,bench_idle_end_ns,20066.1
waterbuck_mcp,bench_idle_start_ns,65.7
waterbuck_mcp,bench_lanes,2
waterbuck_mcp,bench_vstep2_end_ns,3453.7
waterbuck_mcp,bench_vstep2_start_ns,1294
waterbuck_mcp,bench_workload_end_ns,4082.4
waterbuck_mcp,bench_workload_start_ns,1468.1
waterbuck_mcp,cell_area_um2,6940.3
waterbuck_mcp,core_area_um2,23319.9
waterbuck_mcp,cycles_per_subblock_at_2_lanes,368
waterbuck_mcp,cycles_per_subblock_vstep2_at_2_lanes,608
waterbuck_mcp,die_area_um2,24685.3
waterbuck_mcp,excepted_endpoints,192
waterbuck_mcp,exceptions,11
waterbuck_mcp,hold_slack_ns,0.00826
waterbuck_mcp,max_delays_ns,0.888
waterbuck_mcp,period_ns,0.888
waterbuck_mcp,power_mw,44.0846
waterbuck_mcp,setup_slack_ns,0.033573
waterbuck_mcp,synth_cells,29175
waterbuck_mcp,timed_endpoints,58582
waterbuck_mcp,wire_length_um,273772
