name,figure,value
waterbuck_mcp,bench_cycles,5995
waterbuck_mcp,bench_cycles_per_subblock,368
waterbuck_mcp,bench_cycles_per_subblock_ready_after_valid,368
waterbuck_mcp,bench_cycles_per_subblock_ready_high,368
waterbuck_mcp,bench_cycles_per_subblock_ready_low_1_of_3,368
waterbuck_mcp,bench_cycles_per_subblock_ready_low_2_of_4,368
waterbuck_mcp,bench_cycles_per_subblock_ready_low_3_of_4,368
waterbuck_mcp,bench_cycles_per_subblock_ready_random,813.2
waterbuck_mcp,bench_cycles_per_subblock_ready_toggle,368
waterbuck_mcp,bench_cycles_per_subblock_vstep2,608
waterbuck_mcp,bench_idle_end_ns,20066.1
waterbuck_mcp,bench_idle_start_ns,65.7
waterbuck_mcp,bench_lanes,2
waterbuck_mcp,bench_vstep2_end_ns,3453.7
waterbuck_mcp,bench_vstep2_start_ns,1294
waterbuck_mcp,bench_workload_end_ns,4082.4
waterbuck_mcp,bench_workload_start_ns,1468.1
waterbuck_mcp,cell_area_um2,6829.83
waterbuck_mcp,core_area_um2,23319.9
waterbuck_mcp,cycles_per_subblock_at_2_lanes,368
waterbuck_mcp,cycles_per_subblock_vstep2_at_2_lanes,608
waterbuck_mcp,die_area_um2,24685.3
waterbuck_mcp,excepted_endpoints,194
waterbuck_mcp,exceptions,11
waterbuck_mcp,hold_slack_ns,0.002729
waterbuck_mcp,max_delays_ns,0.888
waterbuck_mcp,period_ns,0.888
waterbuck_mcp,power_mw,43.8777
waterbuck_mcp,setup_slack_ns,0.026134
waterbuck_mcp,synth_cells,28955
waterbuck_mcp,timed_endpoints,58592
waterbuck_mcp,wire_length_um,271360
waterbuck_mcp_l3,bench_cycles,4043
waterbuck_mcp_l3,bench_cycles_per_subblock,246
waterbuck_mcp_l3,bench_cycles_per_subblock_ready_after_valid,246
waterbuck_mcp_l3,bench_cycles_per_subblock_ready_high,246
waterbuck_mcp_l3,bench_cycles_per_subblock_ready_low_1_of_3,246
waterbuck_mcp_l3,bench_cycles_per_subblock_ready_low_2_of_4,246
waterbuck_mcp_l3,bench_cycles_per_subblock_ready_low_3_of_4,328
waterbuck_mcp_l3,bench_cycles_per_subblock_ready_random,572.8
waterbuck_mcp_l3,bench_cycles_per_subblock_ready_toggle,246
waterbuck_mcp_l3,bench_cycles_per_subblock_vstep2,406
waterbuck_mcp_l3,bench_idle_end_ns,20066.1
waterbuck_mcp_l3,bench_idle_start_ns,65.7
waterbuck_mcp_l3,bench_lanes,3
waterbuck_mcp_l3,bench_vstep2_end_ns,2377.4
waterbuck_mcp_l3,bench_vstep2_start_ns,935.3
waterbuck_mcp_l3,bench_workload_end_ns,2782.3
waterbuck_mcp_l3,bench_workload_start_ns,1034.7
waterbuck_mcp_l3,cell_area_um2,9192.11
waterbuck_mcp_l3,core_area_um2,27395.8
waterbuck_mcp_l3,cycles_per_subblock_at_2_lanes,369
waterbuck_mcp_l3,cycles_per_subblock_vstep2_at_2_lanes,609
waterbuck_mcp_l3,die_area_um2,28874.1
waterbuck_mcp_l3,excepted_endpoints,194
waterbuck_mcp_l3,exceptions,11
waterbuck_mcp_l3,hold_slack_ns,0.005733
waterbuck_mcp_l3,max_delays_ns,0.888
waterbuck_mcp_l3,period_ns,0.888
waterbuck_mcp_l3,power_mw,52.0266
waterbuck_mcp_l3,setup_slack_ns,0.031944
waterbuck_mcp_l3,synth_cells,44248
waterbuck_mcp_l3,timed_endpoints,67162
waterbuck_mcp_l3,wire_length_um,429161
waterbuck_mcp_l3_1g25,bench_cycles,4043
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock,246
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_ready_after_valid,246
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_ready_high,246
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_ready_low_1_of_3,246
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_ready_low_2_of_4,246
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_ready_low_3_of_4,328
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_ready_random,572.8
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_ready_toggle,246
waterbuck_mcp_l3_1g25,bench_cycles_per_subblock_vstep2,406
waterbuck_mcp_l3_1g25,bench_idle_end_ns,20063.2
waterbuck_mcp_l3_1g25,bench_idle_start_ns,63.2
waterbuck_mcp_l3_1g25,bench_lanes,3
waterbuck_mcp_l3_1g25,bench_vstep2_end_ns,2145.8
waterbuck_mcp_l3_1g25,bench_vstep2_start_ns,846.6
waterbuck_mcp_l3_1g25,bench_workload_end_ns,2510.6
waterbuck_mcp_l3_1g25,bench_workload_start_ns,936.2
waterbuck_mcp_l3_1g25,cell_area_um2,9510.97
waterbuck_mcp_l3_1g25,core_area_um2,27395.8
waterbuck_mcp_l3_1g25,cycles_per_subblock_at_2_lanes,369
waterbuck_mcp_l3_1g25,cycles_per_subblock_vstep2_at_2_lanes,609
waterbuck_mcp_l3_1g25,die_area_um2,28874.1
waterbuck_mcp_l3_1g25,excepted_endpoints,194
waterbuck_mcp_l3_1g25,exceptions,11
waterbuck_mcp_l3_1g25,hold_slack_ns,0.006024
waterbuck_mcp_l3_1g25,max_delays_ns,0.8
waterbuck_mcp_l3_1g25,period_ns,0.8
waterbuck_mcp_l3_1g25,power_mw,58.958
waterbuck_mcp_l3_1g25,setup_slack_ns,0.031627
waterbuck_mcp_l3_1g25,subblock_ns_vstep2,324.8
waterbuck_mcp_l3_1g25,synth_cells,45456
waterbuck_mcp_l3_1g25,timed_endpoints,67162
waterbuck_mcp_l3_1g25,wire_length_um,435838
waterbuck_mcp_l3_eco,bench_cycles,4043
waterbuck_mcp_l3_eco,bench_cycles_per_subblock,246
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_ready_after_valid,246
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_ready_high,246
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_ready_low_1_of_3,246
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_ready_low_2_of_4,246
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_ready_low_3_of_4,328
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_ready_random,572.8
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_ready_toggle,246
waterbuck_mcp_l3_eco,bench_cycles_per_subblock_vstep2,406
waterbuck_mcp_l3_eco,bench_idle_end_ns,20066.1
waterbuck_mcp_l3_eco,bench_idle_start_ns,65.7
waterbuck_mcp_l3_eco,bench_lanes,3
waterbuck_mcp_l3_eco,bench_vstep2_end_ns,2377.4
waterbuck_mcp_l3_eco,bench_vstep2_start_ns,935.3
waterbuck_mcp_l3_eco,bench_workload_end_ns,2782.3
waterbuck_mcp_l3_eco,bench_workload_start_ns,1034.7
waterbuck_mcp_l3_eco,cell_area_um2,9183.62
waterbuck_mcp_l3_eco,core_area_um2,27395.8
waterbuck_mcp_l3_eco,cycles_per_subblock_at_2_lanes,369
waterbuck_mcp_l3_eco,cycles_per_subblock_vstep2_at_2_lanes,609
waterbuck_mcp_l3_eco,die_area_um2,28874.1
waterbuck_mcp_l3_eco,excepted_endpoints,192
waterbuck_mcp_l3_eco,exceptions,11
waterbuck_mcp_l3_eco,hold_slack_ns,0.006262
waterbuck_mcp_l3_eco,max_delays_ns,0.888
waterbuck_mcp_l3_eco,period_ns,0.888
waterbuck_mcp_l3_eco,power_mw,52.0617
waterbuck_mcp_l3_eco,setup_slack_ns,0.033358
waterbuck_mcp_l3_eco,synth_cells,44027
waterbuck_mcp_l3_eco,timed_endpoints,67152
waterbuck_mcp_l3_eco,wire_length_um,436145
