name,figure,value
bancroft_ras,bench_clear_ready_cycles,516
bancroft_ras,bench_drain_pixels_per_cycle,8
bancroft_ras,bench_fill_pixels_per_cycle,22.834
bancroft_ras,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras,bench_queue_tile_ends_held,7
bancroft_ras,bench_spill_first_tile_latency_cycles,1973
bancroft_ras,cell_area_um2,1.06806e+06
bancroft_ras,core_area_um2,4.73967e+06
bancroft_ras,die_area_um2,4.73967e+06
bancroft_ras,excepted_endpoints,12479
bancroft_ras,exceptions,15
bancroft_ras,hold_slack_ns,0.076596
bancroft_ras,max_delays_ns,8.7
bancroft_ras,period_ns,8.7
bancroft_ras,power_mw,44.2621
bancroft_ras,setup_slack_ns,0.170291
bancroft_ras,synth_cells,43484
bancroft_ras,timed_endpoints,61360
bancroft_ras,wire_length_um,4.4605e+06
bancroft_ras_125mhz,bench_clear_ready_cycles,516
bancroft_ras_125mhz,bench_drain_pixels_per_cycle,8
bancroft_ras_125mhz,bench_fill_pixels_per_cycle,22.834
bancroft_ras_125mhz,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_125mhz,bench_queue_tile_ends_held,7
bancroft_ras_125mhz,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_125mhz,cell_area_um2,1.08234e+06
bancroft_ras_125mhz,core_area_um2,4.73967e+06
bancroft_ras_125mhz,die_area_um2,4.73967e+06
bancroft_ras_125mhz,excepted_endpoints,12564
bancroft_ras_125mhz,exceptions,15
bancroft_ras_125mhz,hold_slack_ns,0.017738
bancroft_ras_125mhz,max_delays_ns,8
bancroft_ras_125mhz,period_ns,8
bancroft_ras_125mhz,power_mw,48.0005
bancroft_ras_125mhz,setup_slack_ns,0.260004
bancroft_ras_125mhz,synth_cells,44122
bancroft_ras_125mhz,timed_endpoints,61534
bancroft_ras_125mhz,wire_length_um,4.49606e+06
bancroft_ras_125mhz_eco2,bench_clear_ready_cycles,516
bancroft_ras_125mhz_eco2,bench_drain_pixels_per_cycle,8
bancroft_ras_125mhz_eco2,bench_fill_pixels_per_cycle,22.834
bancroft_ras_125mhz_eco2,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_125mhz_eco2,bench_queue_tile_ends_held,7
bancroft_ras_125mhz_eco2,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_125mhz_eco2,cell_area_um2,1.09352e+06
bancroft_ras_125mhz_eco2,core_area_um2,4.73967e+06
bancroft_ras_125mhz_eco2,die_area_um2,4.73967e+06
bancroft_ras_125mhz_eco2,excepted_endpoints,12658
bancroft_ras_125mhz_eco2,exceptions,15
bancroft_ras_125mhz_eco2,hold_slack_ns,0.041426
bancroft_ras_125mhz_eco2,max_delays_ns,8
bancroft_ras_125mhz_eco2,period_ns,8
bancroft_ras_125mhz_eco2,power_mw,47.9084
bancroft_ras_125mhz_eco2,setup_slack_ns,0.221832
bancroft_ras_125mhz_eco2,synth_cells,43726
bancroft_ras_125mhz_eco2,timed_endpoints,61864
bancroft_ras_125mhz_eco2,wire_length_um,4.55222e+06
bancroft_ras_125mhz_revb,bench_clear_ready_cycles,516
bancroft_ras_125mhz_revb,bench_drain_pixels_per_cycle,8
bancroft_ras_125mhz_revb,bench_fill_pixels_per_cycle,22.834
bancroft_ras_125mhz_revb,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_125mhz_revb,bench_queue_tile_ends_held,7
bancroft_ras_125mhz_revb,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_125mhz_revb,cell_area_um2,1.08253e+06
bancroft_ras_125mhz_revb,core_area_um2,4.73967e+06
bancroft_ras_125mhz_revb,die_area_um2,4.73967e+06
bancroft_ras_125mhz_revb,eco_instances_pct,0.0516369
bancroft_ras_125mhz_revb,excepted_endpoints,12564
bancroft_ras_125mhz_revb,exceptions,15
bancroft_ras_125mhz_revb,hold_slack_ns,0.017825
bancroft_ras_125mhz_revb,max_delays_ns,8
bancroft_ras_125mhz_revb,period_ns,8
bancroft_ras_125mhz_revb,power_mw,48.0468
bancroft_ras_125mhz_revb,setup_slack_ns,0.05778
bancroft_ras_125mhz_revb,synth_cells,44122
bancroft_ras_125mhz_revb,timed_endpoints,61534
bancroft_ras_125mhz_revb,wire_length_um,4.51314e+06
bancroft_ras_125mhz_revb_eco2,bench_clear_ready_cycles,516
bancroft_ras_125mhz_revb_eco2,bench_drain_pixels_per_cycle,8
bancroft_ras_125mhz_revb_eco2,bench_fill_pixels_per_cycle,22.834
bancroft_ras_125mhz_revb_eco2,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_125mhz_revb_eco2,bench_queue_tile_ends_held,7
bancroft_ras_125mhz_revb_eco2,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_125mhz_revb_eco2,cell_area_um2,1.0942e+06
bancroft_ras_125mhz_revb_eco2,core_area_um2,4.73967e+06
bancroft_ras_125mhz_revb_eco2,die_area_um2,4.73967e+06
bancroft_ras_125mhz_revb_eco2,eco_instances_pct,0
bancroft_ras_125mhz_revb_eco2,excepted_endpoints,12658
bancroft_ras_125mhz_revb_eco2,exceptions,15
bancroft_ras_125mhz_revb_eco2,hold_slack_ns,0.0427
bancroft_ras_125mhz_revb_eco2,max_delays_ns,8
bancroft_ras_125mhz_revb_eco2,period_ns,8
bancroft_ras_125mhz_revb_eco2,power_mw,47.9549
bancroft_ras_125mhz_revb_eco2,setup_slack_ns,0.187348
bancroft_ras_125mhz_revb_eco2,synth_cells,43726
bancroft_ras_125mhz_revb_eco2,timed_endpoints,61864
bancroft_ras_125mhz_revb_eco2,wire_length_um,4.56928e+06
bancroft_ras_125mhz_spares,bench_clear_ready_cycles,516
bancroft_ras_125mhz_spares,bench_drain_pixels_per_cycle,8
bancroft_ras_125mhz_spares,bench_fill_pixels_per_cycle,22.834
bancroft_ras_125mhz_spares,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_125mhz_spares,bench_queue_tile_ends_held,7
bancroft_ras_125mhz_spares,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_125mhz_spares,cell_area_um2,1.09352e+06
bancroft_ras_125mhz_spares,core_area_um2,4.73967e+06
bancroft_ras_125mhz_spares,die_area_um2,4.73967e+06
bancroft_ras_125mhz_spares,excepted_endpoints,12658
bancroft_ras_125mhz_spares,exceptions,15
bancroft_ras_125mhz_spares,hold_slack_ns,0.041426
bancroft_ras_125mhz_spares,max_delays_ns,8
bancroft_ras_125mhz_spares,period_ns,8
bancroft_ras_125mhz_spares,power_mw,47.9072
bancroft_ras_125mhz_spares,setup_slack_ns,0.292378
bancroft_ras_125mhz_spares,synth_cells,44122
bancroft_ras_125mhz_spares,timed_endpoints,61862
bancroft_ras_125mhz_spares,wire_length_um,4.54895e+06
bancroft_ras_125mhz_spares_revb,bench_clear_ready_cycles,516
bancroft_ras_125mhz_spares_revb,bench_drain_pixels_per_cycle,8
bancroft_ras_125mhz_spares_revb,bench_fill_pixels_per_cycle,22.834
bancroft_ras_125mhz_spares_revb,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_125mhz_spares_revb,bench_queue_tile_ends_held,7
bancroft_ras_125mhz_spares_revb,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_125mhz_spares_revb,cell_area_um2,1.0942e+06
bancroft_ras_125mhz_spares_revb,core_area_um2,4.73967e+06
bancroft_ras_125mhz_spares_revb,die_area_um2,4.73967e+06
bancroft_ras_125mhz_spares_revb,eco_instances_pct,0.122551
bancroft_ras_125mhz_spares_revb,excepted_endpoints,12658
bancroft_ras_125mhz_spares_revb,exceptions,15
bancroft_ras_125mhz_spares_revb,hold_slack_ns,0.0427
bancroft_ras_125mhz_spares_revb,max_delays_ns,8
bancroft_ras_125mhz_spares_revb,period_ns,8
bancroft_ras_125mhz_spares_revb,power_mw,47.9538
bancroft_ras_125mhz_spares_revb,setup_slack_ns,0.187374
bancroft_ras_125mhz_spares_revb,synth_cells,44122
bancroft_ras_125mhz_spares_revb,timed_endpoints,61862
bancroft_ras_125mhz_spares_revb,wire_length_um,4.56612e+06
bancroft_ras_eco1,bench_clear_ready_cycles,516
bancroft_ras_eco1,bench_drain_pixels_per_cycle,8
bancroft_ras_eco1,bench_fill_pixels_per_cycle,22.834
bancroft_ras_eco1,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_eco1,bench_queue_tile_ends_held,7
bancroft_ras_eco1,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_eco1,cell_area_um2,1.07035e+06
bancroft_ras_eco1,core_area_um2,4.73967e+06
bancroft_ras_eco1,die_area_um2,4.73967e+06
bancroft_ras_eco1,eco_instances_pct,0.1554
bancroft_ras_eco1,excepted_endpoints,12564
bancroft_ras_eco1,exceptions,15
bancroft_ras_eco1,hold_slack_ns,0.073577
bancroft_ras_eco1,max_delays_ns,8.7
bancroft_ras_eco1,period_ns,8.7
bancroft_ras_eco1,power_mw,44.3334
bancroft_ras_eco1,setup_slack_ns,0.170271
bancroft_ras_eco1,synth_cells,44082
bancroft_ras_eco1,timed_endpoints,61534
bancroft_ras_eco1,wire_length_um,4.49924e+06
bancroft_ras_northwest,bench_clear_ready_cycles,516
bancroft_ras_northwest,bench_drain_pixels_per_cycle,8
bancroft_ras_northwest,bench_fill_pixels_per_cycle,22.834
bancroft_ras_northwest,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_northwest,bench_queue_tile_ends_held,7
bancroft_ras_northwest,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_northwest,cell_area_um2,1.08602e+06
bancroft_ras_northwest,core_area_um2,4.84218e+06
bancroft_ras_northwest,die_area_um2,4.84218e+06
bancroft_ras_northwest,excepted_endpoints,12659
bancroft_ras_northwest,exceptions,15
bancroft_ras_northwest,hold_slack_ns,0.057508
bancroft_ras_northwest,max_delays_ns,8
bancroft_ras_northwest,period_ns,8
bancroft_ras_northwest,power_mw,48.0839
bancroft_ras_northwest,setup_slack_ns,0.410682
bancroft_ras_northwest,synth_cells,43646
bancroft_ras_northwest,timed_endpoints,61868
bancroft_ras_northwest,wire_length_um,4.58491e+06
bancroft_ras_revb,bench_clear_ready_cycles,516
bancroft_ras_revb,bench_drain_pixels_per_cycle,8
bancroft_ras_revb,bench_fill_pixels_per_cycle,22.834
bancroft_ras_revb,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_revb,bench_queue_tile_ends_held,7
bancroft_ras_revb,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_revb,cell_area_um2,1.06826e+06
bancroft_ras_revb,core_area_um2,4.73967e+06
bancroft_ras_revb,die_area_um2,4.73967e+06
bancroft_ras_revb,eco_instances_pct,0.028294
bancroft_ras_revb,excepted_endpoints,12479
bancroft_ras_revb,exceptions,15
bancroft_ras_revb,hold_slack_ns,0.076813
bancroft_ras_revb,max_delays_ns,8.7
bancroft_ras_revb,period_ns,8.7
bancroft_ras_revb,power_mw,44.2982
bancroft_ras_revb,setup_slack_ns,0.259434
bancroft_ras_revb,synth_cells,43484
bancroft_ras_revb,timed_endpoints,61360
bancroft_ras_revb,wire_length_um,4.47786e+06
bancroft_ras_revb_eco1,bench_clear_ready_cycles,516
bancroft_ras_revb_eco1,bench_drain_pixels_per_cycle,8
bancroft_ras_revb_eco1,bench_fill_pixels_per_cycle,22.834
bancroft_ras_revb_eco1,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_revb_eco1,bench_queue_tile_ends_held,7
bancroft_ras_revb_eco1,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_revb_eco1,cell_area_um2,1.07054e+06
bancroft_ras_revb_eco1,core_area_um2,4.73967e+06
bancroft_ras_revb_eco1,die_area_um2,4.73967e+06
bancroft_ras_revb_eco1,eco_instances_pct,0.155395
bancroft_ras_revb_eco1,excepted_endpoints,12564
bancroft_ras_revb_eco1,exceptions,15
bancroft_ras_revb_eco1,hold_slack_ns,0.075068
bancroft_ras_revb_eco1,max_delays_ns,8.7
bancroft_ras_revb_eco1,period_ns,8.7
bancroft_ras_revb_eco1,power_mw,44.3699
bancroft_ras_revb_eco1,setup_slack_ns,0.259364
bancroft_ras_revb_eco1,synth_cells,44082
bancroft_ras_revb_eco1,timed_endpoints,61534
bancroft_ras_revb_eco1,wire_length_um,4.51663e+06
bancroft_ras_single_port,bench_clear_ready_cycles,516
bancroft_ras_single_port,bench_drain_pixels_per_cycle,8
bancroft_ras_single_port,bench_fill_pixels_per_cycle,22.834
bancroft_ras_single_port,bench_heavy_drain_pixels_per_cycle,7.2581
bancroft_ras_single_port,bench_queue_tile_ends_held,7
bancroft_ras_single_port,bench_spill_first_tile_latency_cycles,1973
bancroft_ras_single_port,cell_area_um2,1.10296e+06
bancroft_ras_single_port,core_area_um2,4.69476e+06
bancroft_ras_single_port,die_area_um2,4.69476e+06
bancroft_ras_single_port,excepted_endpoints,12659
bancroft_ras_single_port,exceptions,15
bancroft_ras_single_port,hold_slack_ns,0.061283
bancroft_ras_single_port,max_delays_ns,8
bancroft_ras_single_port,period_ns,8
bancroft_ras_single_port,power_mw,49.4206
bancroft_ras_single_port,setup_slack_ns,0.373306
bancroft_ras_single_port,synth_cells,43876
bancroft_ras_single_port,timed_endpoints,61830
bancroft_ras_single_port,wire_length_um,4.59615e+06
