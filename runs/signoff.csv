name,figure,value
lmh_lane,bench_compute_end_ns,7067
lmh_lane,bench_compute_start_ns,235
lmh_lane,bench_hs_latency_cycles,2
lmh_lane,bench_merge_latency_cycles,4
lmh_lane,cell_area_um2,4862.11
lmh_lane,core_area_um2,18224.6
lmh_lane,die_area_um2,18847.6
lmh_lane,excepted_endpoints,0
lmh_lane,exceptions,4
lmh_lane,hold_slack_ns,0.008699
lmh_lane,period_ns,0.833
lmh_lane,power_mw,51.5816
lmh_lane,setup_slack_ns,0.024403
lmh_lane,synth_cells,28802
lmh_lane,timed_endpoints,24176
lmh_lane,wire_length_um,241719
lmh_top,bench_compute_end_ns,28062
lmh_top,bench_compute_start_ns,735
lmh_top,bench_step_cycles,33285
lmh_top,bench_weight_rate_pct,100
lmh_top,cell_area_um2,4626.32
lmh_top,core_area_um2,244083
lmh_top,die_area_um2,247976
lmh_top,excepted_endpoints,1097
lmh_top,exceptions,28
lmh_top,hold_slack_ns,0.004449
lmh_top,max_delays_ns,0.833
lmh_top,period_ns,0.833
lmh_top,power_mw,428.24
lmh_top,setup_slack_ns,0.034386
lmh_top,synth_cells,20245
lmh_top,timed_endpoints,38606
lmh_top,wire_length_um,544576
