name,figure,value
boreray_dpc,bench_first_replay_latency_cycles,12
boreray_dpc,bench_hit_dwords_per_cycle,16
boreray_dpc,bench_hit_latency_cycles,9
boreray_dpc,bench_workload_end_ns,1597.1
boreray_dpc,bench_workload_start_ns,688.1
boreray_dpc,cell_area_um2,5401.34
boreray_dpc,core_area_um2,139453
boreray_dpc,die_area_um2,142899
boreray_dpc,excepted_endpoints,8
boreray_dpc,exceptions,8
boreray_dpc,hold_slack_ns,0.008592
boreray_dpc,max_delays_ns,0.909
boreray_dpc,period_ns,0.909
boreray_dpc,power_mw,179.391
boreray_dpc,setup_slack_ns,0.003554
boreray_dpc,synth_cells,20708
boreray_dpc,timed_endpoints,32714
boreray_dpc,wire_length_um,1.19292e+06
boreray_dpc-revb,bench_first_replay_latency_cycles,12
boreray_dpc-revb,bench_hit_dwords_per_cycle,16
boreray_dpc-revb,bench_hit_latency_cycles,9
boreray_dpc-revb,bench_workload_end_ns,1595.3
boreray_dpc-revb,bench_workload_start_ns,686.3
boreray_dpc-revb,cell_area_um2,5401.34
boreray_dpc-revb,core_area_um2,139453
boreray_dpc-revb,die_area_um2,142899
boreray_dpc-revb,excepted_endpoints,8
boreray_dpc-revb,exceptions,8
boreray_dpc-revb,hold_slack_ns,0.008592
boreray_dpc-revb,max_delays_ns,0.909
boreray_dpc-revb,period_ns,0.909
boreray_dpc-revb,power_mw,179.434
boreray_dpc-revb,setup_slack_ns,0.003554
boreray_dpc-revb,synth_cells,20708
boreray_dpc-revb,timed_endpoints,32714
boreray_dpc-revb,wire_length_um,1.19292e+06
dpc_bank,bench_first_replay_latency_cycles,12
dpc_bank,bench_hit_dwords_per_cycle,16
dpc_bank,bench_hit_latency_cycles,9
dpc_bank,bench_workload_end_ns,1597.1
dpc_bank,bench_workload_start_ns,688.1
dpc_bank,cell_area_um2,3450.88
dpc_bank,core_area_um2,12785
dpc_bank,die_area_um2,13035.5
dpc_bank,excepted_endpoints,0
dpc_bank,exceptions,4
dpc_bank,hold_slack_ns,0.003652
dpc_bank,period_ns,0.909
dpc_bank,power_mw,34.2384
dpc_bank,setup_slack_ns,0.031476
dpc_bank,synth_cells,14926
dpc_bank,timed_endpoints,24946
dpc_bank,wire_length_um,174129
dpc_bank-revb,bench_first_replay_latency_cycles,12
dpc_bank-revb,bench_hit_dwords_per_cycle,16
dpc_bank-revb,bench_hit_latency_cycles,9
dpc_bank-revb,bench_workload_end_ns,1595.3
dpc_bank-revb,bench_workload_start_ns,686.3
dpc_bank-revb,cell_area_um2,3464.46
dpc_bank-revb,core_area_um2,12785
dpc_bank-revb,die_area_um2,13035.5
dpc_bank-revb,eco_cells_added_or_moved,150
dpc_bank-revb,excepted_endpoints,0
dpc_bank-revb,exceptions,4
dpc_bank-revb,hold_slack_ns,0.003349
dpc_bank-revb,period_ns,0.909
dpc_bank-revb,power_mw,34.2492
dpc_bank-revb,setup_slack_ns,0.032887
dpc_bank-revb,synth_cells,15207
dpc_bank-revb,timed_endpoints,24950
dpc_bank-revb,wire_length_um,175445
dpc_walker,bench_first_replay_latency_cycles,12
dpc_walker,bench_hit_dwords_per_cycle,16
dpc_walker,bench_hit_latency_cycles,9
dpc_walker,bench_workload_end_ns,1597.1
dpc_walker,bench_workload_start_ns,688.1
dpc_walker,cell_area_um2,1965.72
dpc_walker,core_area_um2,4269.32
dpc_walker,die_area_um2,4411.62
dpc_walker,excepted_endpoints,0
dpc_walker,exceptions,4
dpc_walker,hold_slack_ns,0.003987
dpc_walker,period_ns,0.909
dpc_walker,power_mw,18.8447
dpc_walker,setup_slack_ns,0.024447
dpc_walker,synth_cells,12079
dpc_walker,timed_endpoints,9488
dpc_walker,wire_length_um,75907.6
