name,figure,value
sungrebe-a0,bench_iteration_cycles,1984
sungrebe-a0,bench_lanes,32
sungrebe-a0,bench_workload_end_ns,32407.1
sungrebe-a0,bench_workload_start_ns,16089.3
sungrebe-a0,cell_area_um2,13242.4
sungrebe-a0,core_area_um2,49620.3
sungrebe-a0,die_area_um2,51590.8
sungrebe-a0,excepted_endpoints,506
sungrebe-a0,exceptions,13
sungrebe-a0,hold_slack_ns,-0.125978
sungrebe-a0,iteration_lane_cycles,63488
sungrebe-a0,max_delays_ns,0.937
sungrebe-a0,period_ns,0.937
sungrebe-a0,power_mw,133.65
sungrebe-a0,setup_slack_ns,-0.143884
sungrebe-a0,synth_cells,82571
sungrebe-a0,timed_endpoints,59249
sungrebe-a0,wire_length_um,1.37532e+06
sungrebe-b0,bench_iteration_cycles,1984
sungrebe-b0,bench_lanes,32
sungrebe-b0,bench_workload_end_ns,32407.1
sungrebe-b0,bench_workload_start_ns,16089.3
sungrebe-b0,cell_area_um2,13260.2
sungrebe-b0,core_area_um2,46930.8
sungrebe-b0,die_area_um2,48857.2
sungrebe-b0,excepted_endpoints,506
sungrebe-b0,exceptions,13
sungrebe-b0,hold_slack_ns,-0.000876
sungrebe-b0,iteration_lane_cycles,63488
sungrebe-b0,max_delays_ns,0.937
sungrebe-b0,period_ns,0.937
sungrebe-b0,power_mw,132.232
sungrebe-b0,setup_slack_ns,-0.024487
sungrebe-b0,synth_cells,82571
sungrebe-b0,timed_endpoints,59246
sungrebe-b0,wire_length_um,1.32926e+06
