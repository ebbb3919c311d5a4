name,figure,value
atria_ics,bench_mac_lanes,4
atria_ics,bench_solve_interval_cycles,16
atria_ics,bench_solve_latency_cycles,27
atria_ics,cell_area_um2,454204
atria_ics,core_area_um2,8.40825e+06
atria_ics,die_area_um2,8.45804e+06
atria_ics,excepted_endpoints,1862
atria_ics,exceptions,8
atria_ics,hold_slack_ns,0.105291
atria_ics,max_delays_ns,8
atria_ics,period_ns,8
atria_ics,power_mw,41.7566
atria_ics,setup_slack_ns,0.197898
atria_ics,solve_interval_times_lanes,64
atria_ics,solve_latency_change,0
atria_ics,solve_latency_over_mac_cycles,11
atria_ics,synth_cells,14839
atria_ics,timed_endpoints,18481
atria_ics,wire_length_um,2.8911e+06
atria_ics_eco1,bench_mac_lanes,4
atria_ics_eco1,bench_solve_interval_cycles,16
atria_ics_eco1,bench_solve_latency_cycles,27
atria_ics_eco1,cell_area_um2,463351
atria_ics_eco1,core_area_um2,8.40825e+06
atria_ics_eco1,die_area_um2,8.45804e+06
atria_ics_eco1,excepted_endpoints,1762
atria_ics_eco1,exceptions,8
atria_ics_eco1,hold_slack_ns,0.0632
atria_ics_eco1,max_delays_ns,8.695
atria_ics_eco1,period_ns,8.695
atria_ics_eco1,power_mw,38.421
atria_ics_eco1,setup_slack_ns,0.294667
atria_ics_eco1,solve_interval_times_lanes,64
atria_ics_eco1,solve_latency_over_mac_cycles,11
atria_ics_eco1,synth_cells,14949
atria_ics_eco1,timed_endpoints,18469
atria_ics_eco1,wire_length_um,2.93017e+06
solve_part,bench_mac_lanes,4
solve_part,bench_solve_interval_cycles,16
solve_part,bench_solve_latency_cycles,27
solve_part,cell_area_um2,262186
solve_part,core_area_um2,1.59363e+06
solve_part,die_area_um2,1.65231e+06
solve_part,excepted_endpoints,64
solve_part,exceptions,4
solve_part,hold_slack_ns,0.053623
solve_part,max_delays_ns,8
solve_part,period_ns,8
solve_part,power_mw,6.22766
solve_part,setup_slack_ns,0.276379
solve_part,solve_latency_change,0
solve_part,synth_cells,15053
solve_part,timed_endpoints,7004
solve_part,wire_length_um,1.08392e+06
