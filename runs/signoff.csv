name,figure,value
dir_bank,bench_acks_per_kcycle,1000
dir_bank,bench_apb_back_to_back_transfers,153
dir_bank,bench_apb_max_wait_states,23
dir_bank,bench_completion_wait_cycles,8
dir_bank,bench_fill_egress_stall_cycles,3846
dir_bank,bench_fill_peak_egress_messages,129
dir_bank,bench_fill_peak_request_queue,128
dir_bank,bench_fill_peak_transactions,32
dir_bank,bench_max_latency_cycles,9
dir_bank,bench_passthrough_cycles,2
dir_bank,bench_requests_per_kcycle,1000
dir_bank,cell_area_um2,1248.88
dir_bank,core_area_um2,10746
dir_bank,die_area_um2,11203.3
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.010023
dir_bank,period_ns,1.25
dir_bank,power_mw,64.1659
dir_bank,setup_slack_ns,0.072981
dir_bank,synth_cells,6803
dir_bank,timed_endpoints,5376
dir_bank,wire_length_um,109370
dir_bank-1ghz,bench_acks_per_kcycle,1000
dir_bank-1ghz,bench_apb_back_to_back_transfers,154
dir_bank-1ghz,bench_apb_max_wait_states,23
dir_bank-1ghz,bench_completion_wait_cycles,8
dir_bank-1ghz,bench_fill_egress_stall_cycles,3912
dir_bank-1ghz,bench_fill_peak_egress_messages,129
dir_bank-1ghz,bench_fill_peak_request_queue,128
dir_bank-1ghz,bench_fill_peak_transactions,32
dir_bank-1ghz,bench_max_latency_cycles,9
dir_bank-1ghz,bench_passthrough_cycles,2
dir_bank-1ghz,bench_requests_per_kcycle,1000
dir_bank-1ghz,cell_area_um2,1282.94
dir_bank-1ghz,core_area_um2,10746
dir_bank-1ghz,die_area_um2,11203.3
dir_bank-1ghz,excepted_endpoints,4
dir_bank-1ghz,exceptions,2
dir_bank-1ghz,hold_slack_ns,0.01016
dir_bank-1ghz,period_ns,1
dir_bank-1ghz,power_mw,80.0062
dir_bank-1ghz,setup_slack_ns,0.066636
dir_bank-1ghz,synth_cells,7098
dir_bank-1ghz,timed_endpoints,6377
dir_bank-1ghz,wire_length_um,112956
dir_bank-eco1,bench_acks_per_kcycle,1000
dir_bank-eco1,bench_apb_back_to_back_transfers,153
dir_bank-eco1,bench_apb_max_wait_states,23
dir_bank-eco1,bench_completion_wait_cycles,8
dir_bank-eco1,bench_fill_egress_stall_cycles,3846
dir_bank-eco1,bench_fill_peak_egress_messages,129
dir_bank-eco1,bench_fill_peak_request_queue,128
dir_bank-eco1,bench_fill_peak_transactions,32
dir_bank-eco1,bench_max_latency_cycles,9
dir_bank-eco1,bench_passthrough_cycles,2
dir_bank-eco1,bench_requests_per_kcycle,1000
dir_bank-eco1,cell_area_um2,1250.35
dir_bank-eco1,core_area_um2,10746
dir_bank-eco1,die_area_um2,11203.3
dir_bank-eco1,excepted_endpoints,0
dir_bank-eco1,exceptions,2
dir_bank-eco1,hold_slack_ns,0.010023
dir_bank-eco1,period_ns,1.25
dir_bank-eco1,power_mw,64.1664
dir_bank-eco1,setup_slack_ns,0.073003
dir_bank-eco1,synth_cells,6815
dir_bank-eco1,timed_endpoints,5376
dir_bank-eco1,wire_length_um,109940
dir_bank-spares,bench_acks_per_kcycle,1000
dir_bank-spares,bench_apb_back_to_back_transfers,153
dir_bank-spares,bench_apb_max_wait_states,23
dir_bank-spares,bench_completion_wait_cycles,8
dir_bank-spares,bench_fill_egress_stall_cycles,3846
dir_bank-spares,bench_fill_peak_egress_messages,129
dir_bank-spares,bench_fill_peak_request_queue,128
dir_bank-spares,bench_fill_peak_transactions,32
dir_bank-spares,bench_max_latency_cycles,9
dir_bank-spares,bench_passthrough_cycles,2
dir_bank-spares,bench_requests_per_kcycle,1000
dir_bank-spares,cell_area_um2,1426.27
dir_bank-spares,core_area_um2,10746
dir_bank-spares,die_area_um2,11203.3
dir_bank-spares,excepted_endpoints,0
dir_bank-spares,exceptions,2
dir_bank-spares,hold_slack_ns,0.009649
dir_bank-spares,period_ns,1.25
dir_bank-spares,power_mw,64.2613
dir_bank-spares,setup_slack_ns,0.08135
dir_bank-spares,synth_cells,6803
dir_bank-spares,timed_endpoints,5456
dir_bank-spares,wire_length_um,110572
fisher_dir,bench_acks_per_kcycle,1000
fisher_dir,bench_apb_back_to_back_transfers,153
fisher_dir,bench_apb_max_wait_states,23
fisher_dir,bench_completion_wait_cycles,8
fisher_dir,bench_fill_egress_stall_cycles,3846
fisher_dir,bench_fill_peak_egress_messages,129
fisher_dir,bench_fill_peak_request_queue,128
fisher_dir,bench_fill_peak_transactions,32
fisher_dir,bench_max_latency_cycles,9
fisher_dir,bench_passthrough_cycles,2
fisher_dir,bench_requests_per_kcycle,1000
fisher_dir,cell_area_um2,5086.31
fisher_dir,core_area_um2,64399.6
fisher_dir,die_area_um2,64399.6
fisher_dir,excepted_endpoints,21368
fisher_dir,exceptions,17
fisher_dir,hold_slack_ns,0.009636
fisher_dir,max_delays_ns,11.25
fisher_dir,period_ns,1.25
fisher_dir,power_mw,286.094
fisher_dir,setup_slack_ns,0.100922
fisher_dir,synth_cells,18649
fisher_dir,timed_endpoints,44238
fisher_dir,wire_length_um,489164
fisher_dir-1ghz,bench_acks_per_kcycle,1000
fisher_dir-1ghz,bench_apb_back_to_back_transfers,174
fisher_dir-1ghz,bench_apb_max_wait_states,23
fisher_dir-1ghz,bench_completion_bound_busy_exit_cycles,7
fisher_dir-1ghz,bench_completion_bound_forwards,1521
fisher_dir-1ghz,bench_completion_bound_grant_cycles,41
fisher_dir-1ghz,bench_completion_bound_probe_wait_cycles,322
fisher_dir-1ghz,bench_completion_bound_putack_accepted_cycles,13
fisher_dir-1ghz,bench_completion_bound_putack_sent_cycles,53
fisher_dir-1ghz,bench_completion_wait_cycles,8
fisher_dir-1ghz,bench_fill_egress_stall_cycles,3912
fisher_dir-1ghz,bench_fill_peak_egress_messages,129
fisher_dir-1ghz,bench_fill_peak_request_queue,128
fisher_dir-1ghz,bench_fill_peak_transactions,32
fisher_dir-1ghz,bench_max_latency_cycles,9
fisher_dir-1ghz,bench_passthrough_cycles,2
fisher_dir-1ghz,bench_requests_per_kcycle,1000
fisher_dir-1ghz,cell_area_um2,5150.91
fisher_dir-1ghz,core_area_um2,64399.6
fisher_dir-1ghz,die_area_um2,64399.6
fisher_dir-1ghz,excepted_endpoints,21302
fisher_dir-1ghz,exceptions,19
fisher_dir-1ghz,hold_slack_ns,0.00808
fisher_dir-1ghz,max_delays_ns,11
fisher_dir-1ghz,period_ns,1
fisher_dir-1ghz,power_mw,356.711
fisher_dir-1ghz,setup_slack_ns,0.048405
fisher_dir-1ghz,synth_cells,19384
fisher_dir-1ghz,timed_endpoints,37424
fisher_dir-1ghz,wire_length_um,485315
fisher_dir-eco1,bench_acks_per_kcycle,1000
fisher_dir-eco1,bench_apb_back_to_back_transfers,153
fisher_dir-eco1,bench_apb_max_wait_states,23
fisher_dir-eco1,bench_completion_wait_cycles,8
fisher_dir-eco1,bench_fill_egress_stall_cycles,3846
fisher_dir-eco1,bench_fill_peak_egress_messages,129
fisher_dir-eco1,bench_fill_peak_request_queue,128
fisher_dir-eco1,bench_fill_peak_transactions,32
fisher_dir-eco1,bench_max_latency_cycles,9
fisher_dir-eco1,bench_passthrough_cycles,2
fisher_dir-eco1,bench_requests_per_kcycle,1000
fisher_dir-eco1,cell_area_um2,5086.31
fisher_dir-eco1,core_area_um2,64399.6
fisher_dir-eco1,die_area_um2,64399.6
fisher_dir-eco1,excepted_endpoints,518
fisher_dir-eco1,exceptions,17
fisher_dir-eco1,hold_slack_ns,0.009636
fisher_dir-eco1,max_delays_ns,11.25
fisher_dir-eco1,period_ns,1.25
fisher_dir-eco1,power_mw,286.095
fisher_dir-eco1,setup_slack_ns,0.100922
fisher_dir-eco1,synth_cells,18649
fisher_dir-eco1,timed_endpoints,37288
fisher_dir-eco1,wire_length_um,489164
fisher_dir-eco2,bench_acks_per_kcycle,1000
fisher_dir-eco2,bench_apb_back_to_back_transfers,166
fisher_dir-eco2,bench_apb_max_wait_states,23
fisher_dir-eco2,bench_completion_bound_busy_exit_cycles,7
fisher_dir-eco2,bench_completion_bound_forwards,1496
fisher_dir-eco2,bench_completion_bound_grant_cycles,41
fisher_dir-eco2,bench_completion_bound_probe_wait_cycles,340
fisher_dir-eco2,bench_completion_bound_putack_accepted_cycles,13
fisher_dir-eco2,bench_completion_bound_putack_sent_cycles,53
fisher_dir-eco2,bench_completion_wait_cycles,8
fisher_dir-eco2,bench_fill_egress_stall_cycles,3846
fisher_dir-eco2,bench_fill_peak_egress_messages,129
fisher_dir-eco2,bench_fill_peak_request_queue,128
fisher_dir-eco2,bench_fill_peak_transactions,32
fisher_dir-eco2,bench_max_latency_cycles,9
fisher_dir-eco2,bench_passthrough_cycles,2
fisher_dir-eco2,bench_requests_per_kcycle,1000
fisher_dir-eco2,cell_area_um2,4875.57
fisher_dir-eco2,core_area_um2,64399.6
fisher_dir-eco2,die_area_um2,64399.6
fisher_dir-eco2,excepted_endpoints,21464
fisher_dir-eco2,exceptions,17
fisher_dir-eco2,hold_slack_ns,0.006708
fisher_dir-eco2,max_delays_ns,11.25
fisher_dir-eco2,period_ns,1.25
fisher_dir-eco2,power_mw,285.442
fisher_dir-eco2,setup_slack_ns,0.148273
fisher_dir-eco2,synth_cells,18780
fisher_dir-eco2,timed_endpoints,44430
fisher_dir-eco2,wire_length_um,461696
fisher_dir-spares,bench_acks_per_kcycle,1000
fisher_dir-spares,bench_apb_back_to_back_transfers,153
fisher_dir-spares,bench_apb_max_wait_states,23
fisher_dir-spares,bench_completion_wait_cycles,8
fisher_dir-spares,bench_fill_egress_stall_cycles,3846
fisher_dir-spares,bench_fill_peak_egress_messages,129
fisher_dir-spares,bench_fill_peak_request_queue,128
fisher_dir-spares,bench_fill_peak_transactions,32
fisher_dir-spares,bench_max_latency_cycles,9
fisher_dir-spares,bench_passthrough_cycles,2
fisher_dir-spares,bench_requests_per_kcycle,1000
fisher_dir-spares,cell_area_um2,5111.98
fisher_dir-spares,core_area_um2,64399.6
fisher_dir-spares,die_area_um2,64399.6
fisher_dir-spares,excepted_endpoints,518
fisher_dir-spares,exceptions,17
fisher_dir-spares,hold_slack_ns,0.009387
fisher_dir-spares,max_delays_ns,11.25
fisher_dir-spares,period_ns,1.25
fisher_dir-spares,power_mw,286.067
fisher_dir-spares,setup_slack_ns,0.101403
fisher_dir-spares,synth_cells,18375
fisher_dir-spares,timed_endpoints,37357
fisher_dir-spares,wire_length_um,478990
