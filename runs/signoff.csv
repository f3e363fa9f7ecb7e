name,figure,value
sungrebe-a0,bench_iteration_cycles,1984
sungrebe-a0,bench_lanes,32
sungrebe-a0,bench_workload_end_ns,32407.1
sungrebe-a0,bench_workload_start_ns,16089.3
sungrebe-a0,cell_area_um2,13304.4
sungrebe-a0,core_area_um2,49620.3
sungrebe-a0,die_area_um2,51590.8
sungrebe-a0,excepted_endpoints,352
sungrebe-a0,exceptions,10
sungrebe-a0,hold_slack_ns,-0.36327
sungrebe-a0,iteration_lane_cycles,63488
sungrebe-a0,max_delays_ns,0.937
sungrebe-a0,period_ns,0.937
sungrebe-a0,power_mw,130.837
sungrebe-a0,setup_slack_ns,-0.270907
sungrebe-a0,synth_cells,82356
sungrebe-a0,timed_endpoints,58676
sungrebe-a0,wire_length_um,1.34062e+06
