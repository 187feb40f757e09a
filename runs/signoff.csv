name,figure,value
smew_prc,bench_cycles,39352
smew_prc,bench_lanes,16
smew_prc,bench_max_latency_cycles,11
smew_prc,bench_single_account_cycles_per_order,6
smew_prc,bench_spread_cycles_per_order,2
smew_prc,bench_workload_end_ns,35932.1
smew_prc,bench_workload_start_ns,32550.7
smew_prc,cell_area_um2,10828.6
smew_prc,core_area_um2,38799.1
smew_prc,die_area_um2,40544.1
smew_prc,excepted_endpoints,1252
smew_prc,exceptions,18
smew_prc,hold_slack_ns,0.002249
smew_prc,max_delays_ns,10.914
smew_prc,period_ns,0.914
smew_prc,power_mw,60.2532
smew_prc,setup_slack_ns,0.010325
smew_prc,single_account_cycles_per_order_at_16_lanes,6
smew_prc,spread_cycles_per_order_at_16_lanes,2
smew_prc,synth_cells,73536
smew_prc,timed_endpoints,42102
smew_prc,wire_length_um,567673
smew_prc_halt,bench_cycles,39429
smew_prc_halt,bench_halted_spread_cycles_per_order,2
smew_prc_halt,bench_lanes,16
smew_prc_halt,bench_max_latency_cycles,11
smew_prc_halt,bench_single_account_cycles_per_order,6
smew_prc_halt,bench_spread_cycles_per_order,2
smew_prc_halt,bench_workload_end_ns,36002.5
smew_prc_halt,bench_workload_start_ns,32620.7
smew_prc_halt,cell_area_um2,10930.9
smew_prc_halt,core_area_um2,38799.1
smew_prc_halt,die_area_um2,40544.1
smew_prc_halt,excepted_endpoints,1256
smew_prc_halt,exceptions,18
smew_prc_halt,hold_slack_ns,0.00922
smew_prc_halt,max_delays_ns,10.914
smew_prc_halt,period_ns,0.914
smew_prc_halt,power_mw,60.4077
smew_prc_halt,setup_slack_ns,0.012602
smew_prc_halt,single_account_cycles_per_order_at_16_lanes,6
smew_prc_halt,spread_cycles_per_order_at_16_lanes,2
smew_prc_halt,synth_cells,73560
smew_prc_halt,timed_endpoints,42134
smew_prc_halt,wire_length_um,577762
