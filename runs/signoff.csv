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
