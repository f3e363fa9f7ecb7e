name,figure,value
sungrebe-a0,bench_iteration_cycles,1984
sungrebe-a0,bench_lanes,32
sungrebe-a0,bench_workload_end_ns,32407.1
sungrebe-a0,bench_workload_start_ns,16089.3
sungrebe-a0,cell_area_um2,13757.3
sungrebe-a0,core_area_um2,49620.3
sungrebe-a0,die_area_um2,51590.8
sungrebe-a0,excepted_endpoints,506
sungrebe-a0,exceptions,13
sungrebe-a0,hold_slack_ns,-0.156105
sungrebe-a0,iteration_lane_cycles,63488
sungrebe-a0,max_delays_ns,0.937
sungrebe-a0,period_ns,0.937
sungrebe-a0,power_mw,134.028
sungrebe-a0,setup_slack_ns,-0.339198
sungrebe-a0,synth_cells,82626
sungrebe-a0,timed_endpoints,59245
sungrebe-a0,wire_length_um,1.40445e+06
