name,figure,value
psu_tracker,bench_same_bank_updates_per_1000_cycles,1006
psu_tracker,bench_same_signal_updates_per_1000_cycles,1693
psu_tracker,bench_tracker_arm_at_zero_cycles,14
psu_tracker,bench_tracker_signal_latency_cycles,8
psu_tracker,bench_tracker_table_fill_cycles,713
psu_tracker,bench_tracker_updates_per_1000_cycles,5931
psu_tracker,cell_area_um2,4644.78
psu_tracker,core_area_um2,13443
psu_tracker,die_area_um2,13978.7
psu_tracker,excepted_endpoints,0
psu_tracker,exceptions,2
psu_tracker,hold_slack_ns,0.004276
psu_tracker,period_ns,0.8889
psu_tracker,power_mw,84.467
psu_tracker,setup_slack_ns,-0.026527
psu_tracker,synth_cells,31415
psu_tracker,timed_endpoints,24658
psu_tracker,wire_length_um,235921
