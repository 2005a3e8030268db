name,figure,value
rxl_top,bench_conflict_egress_gbps,43.214
rxl_top,bench_cycles,5582
rxl_top,bench_egress_gbps,46.835
rxl_top,bench_ingress_gbps,68
rxl_top,bench_latency_cycles,9
rxl_top,bench_workload_end_ns,4068.23
rxl_top,bench_workload_start_ns,303.529
rxl_top,cell_area_um2,8864.23
rxl_top,core_area_um2,35714.3
rxl_top,die_area_um2,36540.4
rxl_top,egress_share_of_ingress,0.68875
rxl_top,excepted_endpoints,12
rxl_top,exceptions,9
rxl_top,hold_slack_ns,0.005897
rxl_top,max_delays_ns,2.82353
rxl_top,period_ns,0.941176
rxl_top,power_mw,108.766
rxl_top,setup_slack_ns,-0.013855
rxl_top,synth_cells,40038
rxl_top,timed_endpoints,42595
rxl_top,wire_length_um,856831
