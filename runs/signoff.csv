name,figure,value
bancroft_ras,bench_clear_ready_cycles,516
bancroft_ras,bench_drain_pixels_per_cycle,8
bancroft_ras,bench_fill_pixels_per_cycle,22.834
bancroft_ras,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras,bench_queue_tile_ends_held,7
bancroft_ras,bench_spill_first_tile_latency_cycles,1973
bancroft_ras,cell_area_um2,1.12506e+06
bancroft_ras,core_area_um2,5.10849e+06
bancroft_ras,die_area_um2,5.10849e+06
bancroft_ras,excepted_endpoints,1092
bancroft_ras,exceptions,15
bancroft_ras,hold_slack_ns,0.082124
bancroft_ras,max_delays_ns,8.7
bancroft_ras,period_ns,8.7
bancroft_ras,power_mw,66.5512
bancroft_ras,setup_slack_ns,0.506942
bancroft_ras,synth_cells,46411
bancroft_ras,timed_endpoints,51391
bancroft_ras,wire_length_um,4.30994e+06
