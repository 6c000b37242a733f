name,figure,value
rbt,bench_hit_latency_cycles,12
rbt,bench_hit_pieces_per_kcycle,2000
rbt,bench_lane_host_beats_per_kcycle,500
rbt,bench_random_page_pieces_per_kcycle,2000
rbt,bench_rx_beats_per_kcycle,970
rbt,bench_sustained_hit_pieces_per_kcycle,500
rbt,cell_area_um2,19820.4
rbt,cell_power_mw,30.6282
rbt,core_area_um2,78891.6
rbt,die_area_um2,80127
rbt,excepted_endpoints,12
rbt,exceptions,8
rbt,hold_slack_ns,0.010534
rbt,macro_own_power_mw,8.69845
rbt,max_delays_ns,0.6667
rbt,period_ns,0.6667
rbt,power_mw,105.327
rbt,setup_slack_ns,0.011061
rbt,synth_cells,96816
rbt,timed_endpoints,160783
rbt,wire_length_um,1.33211e+06
