name,figure,value
lsq_tile,bench_cycles,4399
lsq_tile,bench_load_results_per_cycle,3
lsq_tile,bench_store_results_per_cycle,2
lsq_tile,bench_virus_drains_per_cycle,0.26
lsq_tile,bench_virus_end_ns,5173.2
lsq_tile,bench_virus_load_bank_occupancy_min,8
lsq_tile,bench_virus_load_occupancy,92.1
lsq_tile,bench_virus_load_occupancy_min,92
lsq_tile,bench_virus_start_ns,1645.2
lsq_tile,bench_virus_store_bank_occupancy_min,4
lsq_tile,bench_virus_store_occupancy,60.1
lsq_tile,bench_virus_store_occupancy_min,60
lsq_tile,cell_area_um2,3293.62
lsq_tile,core_area_um2,4671.43
lsq_tile,die_area_um2,4829.48
lsq_tile,excepted_endpoints,0
lsq_tile,exceptions,4
lsq_tile,hold_slack_ns,0.005352
lsq_tile,period_ns,1.176
lsq_tile,power_mw,10.5577
lsq_tile,setup_slack_ns,0.001847
lsq_tile,synth_cells,21947
lsq_tile,timed_endpoints,11855
lsq_tile,wire_length_um,192979
lsq_top,bench_cycles,4399
lsq_top,bench_load_results_per_cycle,3
lsq_top,bench_store_results_per_cycle,2
lsq_top,bench_virus_drains_per_cycle,0.26
lsq_top,bench_virus_end_ns,5173.2
lsq_top,bench_virus_load_bank_occupancy_min,8
lsq_top,bench_virus_load_occupancy,92.1
lsq_top,bench_virus_load_occupancy_min,92
lsq_top,bench_virus_start_ns,1645.2
lsq_top,bench_virus_store_bank_occupancy_min,4
lsq_top,bench_virus_store_occupancy,60.1
lsq_top,bench_virus_store_occupancy_min,60
lsq_top,cell_area_um2,3030.25
lsq_top,core_area_um2,63498.2
lsq_top,die_area_um2,64748.1
lsq_top,excepted_endpoints,748
lsq_top,exceptions,12
lsq_top,hold_slack_ns,0.00564
lsq_top,max_delays_ns,1.176
lsq_top,period_ns,1.176
lsq_top,power_mw,109.508
lsq_top,setup_slack_ns,0.003467
lsq_top,synth_cells,16167
lsq_top,timed_endpoints,20056
lsq_top,wire_length_um,881172
