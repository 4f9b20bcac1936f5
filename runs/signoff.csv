name,figure,value
rf_slice,bench_chunk_gap_cycles,82
rf_slice,bench_port16_rows_per_cycle,13.119
rf_slice,bench_rebuild_slack_cycles,85
rf_slice,bench_rows_per_cycle,15.849
rf_slice,bench_uneven_rows_per_cycle,13.462
rf_slice,cell_area_um2,11445.4
rf_slice,core_area_um2,25695.3
rf_slice,die_area_um2,26424.6
rf_slice,excepted_endpoints,0
rf_slice,exceptions,2
rf_slice,hold_slack_ns,0.004474
rf_slice,period_ns,0.6896
rf_slice,power_mw,79.9092
rf_slice,setup_slack_ns,0.01284
rf_slice,synth_cells,62934
rf_slice,timed_endpoints,62522
rf_slice,wire_length_um,586646
rf_top,bench_chunk_gap_cycles,82
rf_top,bench_port16_rows_per_cycle,13.119
rf_top,bench_rebuild_slack_cycles,85
rf_top,bench_rows_per_cycle,15.849
rf_top,bench_uneven_rows_per_cycle,13.462
rf_top,cell_area_um2,16698
rf_top,core_area_um2,39880.4
rf_top,die_area_um2,153845
rf_top,excepted_endpoints,2860
rf_top,exceptions,18
rf_top,hold_slack_ns,0.008158
rf_top,max_delays_ns,15.6896
rf_top,period_ns,0.6896
rf_top,power_mw,439.43
rf_top,setup_slack_ns,0.002021
rf_top,synth_cells,64999
rf_top,timed_endpoints,95300
rf_top,wire_length_um,1.39453e+06
