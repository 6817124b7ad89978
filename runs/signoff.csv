name,figure,value
kunene_rti,bench_cycles_per_test,5
kunene_rti,bench_sparse_cycles_per_test,4.98
kunene_rti,cell_area_um2,8628.94
kunene_rti,core_area_um2,34226.8
kunene_rti,die_area_um2,35494
kunene_rti,excepted_endpoints,398
kunene_rti,exceptions,14
kunene_rti,hold_slack_ns,0.004535
kunene_rti,max_delays_ns,11
kunene_rti,period_ns,1
kunene_rti,power_mw,76.2748
kunene_rti,setup_slack_ns,0.02587
kunene_rti,synth_cells,49828
kunene_rti,timed_endpoints,60597
kunene_rti,wire_length_um,582408
kunene_rti_r12,bench_cycles_per_test,5
kunene_rti_r12,bench_flag_hit_extra_cycles,10
kunene_rti_r12,bench_sparse_cycles_per_test,4.98
kunene_rti_r12,bench_status_clear_edge,4
kunene_rti_r12,bench_status_set_edge,4
kunene_rti_r12,cell_area_um2,8628.94
kunene_rti_r12,core_area_um2,34226.8
kunene_rti_r12,die_area_um2,35494
kunene_rti_r12,excepted_endpoints,402
kunene_rti_r12,exceptions,14
kunene_rti_r12,hold_slack_ns,0.004218
kunene_rti_r12,max_delays_ns,11
kunene_rti_r12,period_ns,1
kunene_rti_r12,power_mw,76.2765
kunene_rti_r12,setup_slack_ns,0.025863
kunene_rti_r12,synth_cells,49878
kunene_rti_r12,timed_endpoints,60603
kunene_rti_r12,wire_length_um,583215
