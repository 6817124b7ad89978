name,figure,value
kunene_rti,bench_cycles_per_test,5
kunene_rti,bench_flag_hit_extra_cycles,10
kunene_rti,bench_sparse_cycles_per_test,4.98
kunene_rti,bench_status_clear_edge,4
kunene_rti,bench_status_set_edge,4
kunene_rti,cell_area_um2,8841.18
kunene_rti,core_area_um2,34226.8
kunene_rti,die_area_um2,35494
kunene_rti,excepted_endpoints,408
kunene_rti,exceptions,14
kunene_rti,hold_slack_ns,0.006192
kunene_rti,max_delays_ns,11
kunene_rti,period_ns,1
kunene_rti,power_mw,51.576
kunene_rti,setup_slack_ns,0.091848
kunene_rti,synth_cells,51076
kunene_rti,timed_endpoints,61327
kunene_rti,wire_length_um,574253
kunene_rti_1100,bench_cycles_per_test,5
kunene_rti_1100,bench_flag_hit_extra_cycles,10
kunene_rti_1100,bench_sparse_cycles_per_test,5
kunene_rti_1100,bench_status_clear_edge,4
kunene_rti_1100,bench_status_set_edge,4
kunene_rti_1100,cell_area_um2,8841.18
kunene_rti_1100,core_area_um2,34226.8
kunene_rti_1100,die_area_um2,35494
kunene_rti_1100,excepted_endpoints,408
kunene_rti_1100,exceptions,14
kunene_rti_1100,hold_slack_ns,0.006192
kunene_rti_1100,max_delays_ns,11.909
kunene_rti_1100,period_ns,0.909
kunene_rti_1100,power_mw,56.5741
kunene_rti_1100,setup_slack_ns,0.035034
kunene_rti_1100,synth_cells,51076
kunene_rti_1100,timed_endpoints,61327
kunene_rti_1100,wire_length_um,574253
