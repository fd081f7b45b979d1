name,figure,value
auburn_pte,bench_cycles,53252
auburn_pte,bench_lanes,8
auburn_pte,bench_solve_cycles,2278
auburn_pte,bench_workload_end_ns,47545
auburn_pte,bench_workload_start_ns,257
auburn_pte,cell_area_um2,15093.4
auburn_pte,core_area_um2,35610.2
auburn_pte,die_area_um2,37294.5
auburn_pte,excepted_endpoints,748
auburn_pte,exceptions,16
auburn_pte,hold_slack_ns,0.003458
auburn_pte,max_delays_ns,18.888
auburn_pte,period_ns,0.888
auburn_pte,power_mw,71.009
auburn_pte,setup_slack_ns,0.005288
auburn_pte,solve_cycles_at_8_lanes,2278
auburn_pte,synth_cells,92568
auburn_pte,timed_endpoints,67442
auburn_pte,wire_length_um,604506
auburn_pte_tap_clip,bench_cycles,53252
auburn_pte_tap_clip,bench_lanes,8
auburn_pte_tap_clip,bench_solve_cycles,2278
auburn_pte_tap_clip,bench_workload_end_ns,47545
auburn_pte_tap_clip,bench_workload_start_ns,257
auburn_pte_tap_clip,cell_area_um2,15590.4
auburn_pte_tap_clip,core_area_um2,36615.6
auburn_pte_tap_clip,die_area_um2,38323.2
auburn_pte_tap_clip,excepted_endpoints,488
auburn_pte_tap_clip,exceptions,16
auburn_pte_tap_clip,hold_slack_ns,0.001929
auburn_pte_tap_clip,max_delays_ns,18.888
auburn_pte_tap_clip,period_ns,0.888
auburn_pte_tap_clip,power_mw,96.367
auburn_pte_tap_clip,setup_slack_ns,0.002165
auburn_pte_tap_clip,solve_cycles_at_8_lanes,2278
auburn_pte_tap_clip,synth_cells,104937
auburn_pte_tap_clip,timed_endpoints,65410
auburn_pte_tap_clip,wire_length_um,645386
