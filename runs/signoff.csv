name,figure,value
solve_part,bench_mac_lanes,4
solve_part,bench_solve_interval_cycles,16
solve_part,bench_solve_latency_cycles,27
solve_part,cell_area_um2,253194
solve_part,core_area_um2,1.52039e+06
solve_part,die_area_um2,1.57706e+06
solve_part,excepted_endpoints,64
solve_part,exceptions,4
solve_part,hold_slack_ns,0.021566
solve_part,max_delays_ns,8.695
solve_part,period_ns,8.695
solve_part,power_mw,6.17561
solve_part,setup_slack_ns,-0.396676
solve_part,synth_cells,15053
solve_part,timed_endpoints,7004
solve_part,wire_length_um,1.13911e+06
