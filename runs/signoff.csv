name,figure,value
kohatu_psu,bench_egress_puts_per_1000_cycles,1000
kohatu_psu,bench_ingress_beats_per_1000_cycles,4000
kohatu_psu,bench_release_to_ready_cycles,132
kohatu_psu,bench_signal_latency_cycles,10
kohatu_psu,bench_single_slice_after_credit_stall_puts_per_1000_cycles,1000
kohatu_psu,bench_single_slice_after_request_puts_per_1000_cycles,1000
kohatu_psu,bench_single_slice_puts_per_1000_cycles,1000
kohatu_psu,bench_store_latency_cycles,10
kohatu_psu,cell_area_um2,784.375
kohatu_psu,core_area_um2,132768
kohatu_psu,die_area_um2,132768
kohatu_psu,excepted_endpoints,108
kohatu_psu,exceptions,8
kohatu_psu,hold_slack_ns,0.002297
kohatu_psu,max_delays_ns,0.8889
kohatu_psu,period_ns,0.8889
kohatu_psu,power_mw,260.166
kohatu_psu,setup_slack_ns,0.021287
kohatu_psu,synth_cells,4063
kohatu_psu,timed_endpoints,10156
kohatu_psu,wire_length_um,420096
psu_slice,bench_ack_pairs_request_to_write_cycles,27
psu_slice,bench_ack_return_puts_per_1000_cycles,1000
psu_slice,bench_ack_stream_bank_acks_per_1000_cycles,1000
psu_slice,bench_ack_stream_bank_two_ports_acks_per_1000_cycles,1000
psu_slice,bench_ack_stream_signal_acks_per_1000_cycles,1000
psu_slice,bench_ack_stream_signal_two_ports_acks_per_1000_cycles,2000
psu_slice,bench_bank_wait_ack_to_write_cycles,17
psu_slice,bench_bank_wait_request_to_write_cycles,26
psu_slice,bench_egress_puts_per_1000_cycles,1000
psu_slice,bench_ingress_beats_per_1000_cycles,4000
psu_slice,bench_lone_slice_acks_puts_per_1000_cycles,1000
psu_slice,bench_release_to_ready_cycles,132
psu_slice,bench_signal_latency_cycles,10
psu_slice,bench_single_slice_after_credit_stall_puts_per_1000_cycles,1000
psu_slice,bench_single_slice_after_request_puts_per_1000_cycles,1000
psu_slice,bench_single_slice_puts_per_1000_cycles,1000
psu_slice,bench_store_latency_cycles,10
psu_slice,cell_area_um2,5780.84
psu_slice,core_area_um2,20859.5
psu_slice,die_area_um2,21562.2
psu_slice,excepted_endpoints,0
psu_slice,exceptions,2
psu_slice,hold_slack_ns,-0.003197
psu_slice,period_ns,0.8889
psu_slice,power_mw,37.1789
psu_slice,setup_slack_ns,-0.002735
psu_slice,synth_cells,28895
psu_slice,timed_endpoints,36982
psu_slice,wire_length_um,557636
psu_tracker,bench_same_bank_updates_per_1000_cycles,1006
psu_tracker,bench_same_signal_updates_per_1000_cycles,1693
psu_tracker,bench_tracker_acknowledgment_to_write_cycles,8
psu_tracker,bench_tracker_arm_at_zero_cycles,14
psu_tracker,bench_tracker_arm_beside_increments_cycles,19
psu_tracker,bench_tracker_bank_acks_per_1000_cycles,1000
psu_tracker,bench_tracker_bank_acks_two_ports_per_1000_cycles,1000
psu_tracker,bench_tracker_increment_taken_cycles,2
psu_tracker,bench_tracker_signal_acks_per_1000_cycles,1000
psu_tracker,bench_tracker_signal_acks_two_ports_per_1000_cycles,2000
psu_tracker,bench_tracker_signal_latency_cycles,8
psu_tracker,bench_tracker_table_fill_cycles,713
psu_tracker,bench_tracker_updates_per_1000_cycles,5937
psu_tracker,cell_area_um2,5015.81
psu_tracker,core_area_um2,13448.2
psu_tracker,die_area_um2,13978.7
psu_tracker,excepted_endpoints,0
psu_tracker,exceptions,2
psu_tracker,hold_slack_ns,0.007421
psu_tracker,period_ns,0.8889
psu_tracker,power_mw,85.3664
psu_tracker,setup_slack_ns,0.006189
psu_tracker,synth_cells,33951
psu_tracker,timed_endpoints,25766
psu_tracker,wire_length_um,240992
