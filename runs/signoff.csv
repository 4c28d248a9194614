name,figure,value
vcn,bench_cycles,3275
vcn,bench_max_forward_cycles,20
vcn,bench_mixed_groups_per_cycle,0.939
vcn,bench_power_window_end_ns,3025.5
vcn,bench_power_window_start_ns,211.5
vcn,bench_stress20_groups_per_cycle,0.762
vcn,bench_switch_flips_per_cycle,214
vcn,cell_area_um2,4834.29
vcn,core_area_um2,87437
vcn,die_area_um2,89309.6
vcn,excepted_endpoints,1795
vcn,exceptions,10
vcn,hold_slack_ns,0.010395
vcn,max_delays_ns,2.8125
vcn,period_ns,0.9375
vcn,power_mw,234.404
vcn,setup_slack_ns,0.029833
vcn,synth_cells,19265
vcn,timed_endpoints,42905
vcn,wire_length_um,218801
vcn_tile,bench_cycles,3275
vcn_tile,bench_max_forward_cycles,20
vcn_tile,bench_mixed_groups_per_cycle,0.939
vcn_tile,bench_power_window_end_ns,3025.5
vcn_tile,bench_power_window_start_ns,211.5
vcn_tile,bench_stress20_groups_per_cycle,0.762
vcn_tile,bench_switch_flips_per_cycle,214
vcn_tile,cell_area_um2,3821.59
vcn_tile,core_area_um2,7862.47
vcn_tile,die_area_um2,8254.73
vcn_tile,excepted_endpoints,0
vcn_tile,exceptions,3
vcn_tile,hold_slack_ns,0.007453
vcn_tile,period_ns,0.9375
vcn_tile,power_mw,25.9622
vcn_tile,setup_slack_ns,0.004158
vcn_tile,synth_cells,22320
vcn_tile,timed_endpoints,21166
vcn_tile,wire_length_um,192571
