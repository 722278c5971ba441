name,figure,value
wmu,bench_cycles,14370
wmu,bench_direct_egress_sectors_per_kcycle,1000
wmu,bench_direct_ingress_sectors_per_kcycle,1000
wmu,bench_egress_sectors_per_kcycle,1000
wmu,bench_fill_to_l2_max_cycles,4
wmu,bench_ingress_sectors_per_kcycle,1000
wmu,bench_merged_dense_egress_sectors_per_kcycle,1000
wmu,bench_merged_dense_ingress_sectors_per_kcycle,1000
wmu,bench_merged_egress_sectors_per_kcycle,1000
wmu,bench_merged_ingress_sectors_per_kcycle,1000
wmu,bench_mixed_10_egress_sectors_per_kcycle,1000
wmu,bench_mixed_10_ingress_sectors_per_kcycle,1000
wmu,bench_mixed_50_egress_sectors_per_kcycle,1000
wmu,bench_mixed_50_ingress_sectors_per_kcycle,1000
wmu,bench_reset_config_egress_sectors_per_kcycle,1000
wmu,bench_reset_config_ingress_sectors_per_kcycle,1000
wmu,cell_area_um2,11833
wmu,core_area_um2,28219.3
wmu,die_area_um2,29115.1
wmu,excepted_endpoints,16
wmu,exceptions,8
wmu,hold_slack_ns,0.003173
wmu,max_delays_ns,10.8889
wmu,period_ns,0.8889
wmu,power_mw,174.736
wmu,setup_slack_ns,0.004791
wmu,synth_cells,69656
wmu,timed_endpoints,54492
wmu,wire_length_um,620036
wmu_1200,bench_cycles,10748
wmu_1200,bench_egress_sectors_per_kcycle,1000
wmu_1200,bench_fill_to_l2_max_cycles,4
wmu_1200,bench_ingress_sectors_per_kcycle,1000
wmu_1200,bench_merged_dense_egress_sectors_per_kcycle,1000
wmu_1200,bench_merged_dense_ingress_sectors_per_kcycle,1000
wmu_1200,bench_merged_egress_sectors_per_kcycle,1000
wmu_1200,bench_merged_ingress_sectors_per_kcycle,1000
wmu_1200,cell_area_um2,11618.6
wmu_1200,core_area_um2,28219.3
wmu_1200,die_area_um2,29115.1
wmu_1200,excepted_endpoints,16
wmu_1200,exceptions,8
wmu_1200,hold_slack_ns,0.007929
wmu_1200,max_delays_ns,10.8333
wmu_1200,period_ns,0.8333
wmu_1200,power_mw,179.162
wmu_1200,setup_slack_ns,0.010291
wmu_1200,synth_cells,60318
wmu_1200,timed_endpoints,50002
wmu_1200,wire_length_um,545939
wmu_b0,bench_cycles,14370
wmu_b0,bench_direct_egress_sectors_per_kcycle,1000
wmu_b0,bench_direct_ingress_sectors_per_kcycle,1000
wmu_b0,bench_egress_sectors_per_kcycle,1000
wmu_b0,bench_fill_to_l2_max_cycles,4
wmu_b0,bench_ingress_sectors_per_kcycle,1000
wmu_b0,bench_merged_dense_egress_sectors_per_kcycle,1000
wmu_b0,bench_merged_dense_ingress_sectors_per_kcycle,1000
wmu_b0,bench_merged_egress_sectors_per_kcycle,1000
wmu_b0,bench_merged_ingress_sectors_per_kcycle,1000
wmu_b0,bench_mixed_10_egress_sectors_per_kcycle,1000
wmu_b0,bench_mixed_10_ingress_sectors_per_kcycle,1000
wmu_b0,bench_mixed_50_egress_sectors_per_kcycle,1000
wmu_b0,bench_mixed_50_ingress_sectors_per_kcycle,1000
wmu_b0,bench_reset_config_egress_sectors_per_kcycle,1000
wmu_b0,bench_reset_config_ingress_sectors_per_kcycle,1000
wmu_b0,cell_area_um2,12316
wmu_b0,core_area_um2,28219.3
wmu_b0,die_area_um2,29115.1
wmu_b0,excepted_endpoints,16
wmu_b0,exceptions,8
wmu_b0,hold_slack_ns,0.007986
wmu_b0,max_delays_ns,10.8889
wmu_b0,period_ns,0.8889
wmu_b0,power_mw,176.122
wmu_b0,setup_slack_ns,0.000701
wmu_b0,synth_cells,70048
wmu_b0,timed_endpoints,54540
wmu_b0,wire_length_um,606997
