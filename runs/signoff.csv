name,figure,value
bancroft_ras,bench_clear_ready_cycles,516
bancroft_ras,bench_drain_pixels_per_cycle,8
bancroft_ras,bench_fill_pixels_per_cycle,22.834
bancroft_ras,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras,bench_queue_tile_ends_held,7
bancroft_ras,bench_spill_first_tile_latency_cycles,1973
bancroft_ras,cell_area_um2,1.08145e+06
bancroft_ras,core_area_um2,4.73967e+06
bancroft_ras,die_area_um2,4.73967e+06
bancroft_ras,excepted_endpoints,12360
bancroft_ras,exceptions,15
bancroft_ras,hold_slack_ns,0.079247
bancroft_ras,max_delays_ns,8.7
bancroft_ras,period_ns,8.7
bancroft_ras,power_mw,66.7636
bancroft_ras,setup_slack_ns,0.368409
bancroft_ras,synth_cells,45845
bancroft_ras,timed_endpoints,61003
bancroft_ras,wire_length_um,4.33132e+06
bancroft_ras_revb,bench_clear_ready_cycles,516
bancroft_ras_revb,bench_drain_pixels_per_cycle,8
bancroft_ras_revb,bench_fill_pixels_per_cycle,22.834
bancroft_ras_revb,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_revb,bench_queue_tile_ends_held,7
bancroft_ras_revb,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_revb,cell_area_um2,1.08197e+06
bancroft_ras_revb,core_area_um2,4.73967e+06
bancroft_ras_revb,die_area_um2,4.73967e+06
bancroft_ras_revb,eco_instances_pct,0.0832336
bancroft_ras_revb,excepted_endpoints,12360
bancroft_ras_revb,exceptions,15
bancroft_ras_revb,hold_slack_ns,0.079457
bancroft_ras_revb,max_delays_ns,8.7
bancroft_ras_revb,period_ns,8.7
bancroft_ras_revb,power_mw,66.7934
bancroft_ras_revb,setup_slack_ns,0.144635
bancroft_ras_revb,synth_cells,45845
bancroft_ras_revb,timed_endpoints,61003
bancroft_ras_revb,wire_length_um,4.34755e+06
