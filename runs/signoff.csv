name,figure,value
vcn,bench_cycles,3271
vcn,bench_max_forward_cycles,15
vcn,bench_mixed_groups_per_cycle,0.934
vcn,bench_power_window_end_ns,3023.6
vcn,bench_power_window_start_ns,209.6
vcn,bench_stress20_groups_per_cycle,0.792
vcn,bench_switch_flips_per_cycle,214
vcn,cell_area_um2,3792.81
vcn,core_area_um2,87437
vcn,die_area_um2,89309.6
vcn,excepted_endpoints,2173
vcn,exceptions,11
vcn,hold_slack_ns,0.010262
vcn,max_delays_ns,2.8125
vcn,period_ns,0.9375
vcn,power_mw,255.862
vcn,setup_slack_ns,0.006198
vcn,synth_cells,19392
vcn,timed_endpoints,42901
vcn,wire_length_um,217993
vcn_tile,bench_cycles,3271
vcn_tile,bench_max_forward_cycles,15
vcn_tile,bench_mixed_groups_per_cycle,0.934
vcn_tile,bench_power_window_end_ns,3023.6
vcn_tile,bench_power_window_start_ns,209.6
vcn_tile,bench_stress20_groups_per_cycle,0.792
vcn_tile,bench_switch_flips_per_cycle,214
vcn_tile,cell_area_um2,4016.31
vcn_tile,core_area_um2,7862.47
vcn_tile,die_area_um2,8254.73
vcn_tile,excepted_endpoints,0
vcn_tile,exceptions,2
vcn_tile,hold_slack_ns,0.006112
vcn_tile,period_ns,0.9375
vcn_tile,power_mw,28.8677
vcn_tile,setup_slack_ns,0.006896
vcn_tile,synth_cells,22320
vcn_tile,timed_endpoints,21166
vcn_tile,wire_length_um,196190
