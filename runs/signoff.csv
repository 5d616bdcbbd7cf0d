name,figure,value
alu_tile,bench_fft256_cycles,1088
alu_tile,bench_fft_active_from_ns,42406
alu_tile,bench_fft_active_to_ns,46962
alu_tile,bench_read_to_write_cycles,7
alu_tile,cell_area_um2,10262.7
alu_tile,core_area_um2,29809.1
alu_tile,die_area_um2,30990.1
alu_tile,excepted_endpoints,328
alu_tile,exceptions,11
alu_tile,hold_slack_ns,0.008591
alu_tile,max_delays_ns,1.017
alu_tile,period_ns,1.01725
alu_tile,power_mw,71.1339
alu_tile,setup_slack_ns,0.023107
alu_tile,synth_cells,67458
alu_tile,timed_endpoints,40933
alu_tile,wire_length_um,507429
alu_tile_eco_a,bench_fft256_cycles,1088
alu_tile_eco_a,bench_fft_active_from_ns,42406
alu_tile_eco_a,bench_fft_active_to_ns,46962
alu_tile_eco_a,bench_read_to_write_cycles,7
alu_tile_eco_a,cell_area_um2,10274.5
alu_tile_eco_a,cells_moved_pct,0
alu_tile_eco_a,core_area_um2,29809.1
alu_tile_eco_a,die_area_um2,30990.1
alu_tile_eco_a,excepted_endpoints,328
alu_tile_eco_a,exceptions,11
alu_tile_eco_a,hold_slack_ns,0.008741
alu_tile_eco_a,max_delays_ns,1.017
alu_tile_eco_a,period_ns,1.01725
alu_tile_eco_a,power_mw,71.1299
alu_tile_eco_a,setup_slack_ns,0.023119
alu_tile_eco_a,synth_cells,67528
alu_tile_eco_a,timed_endpoints,40933
alu_tile_eco_a,wire_length_um,507924
alu_tile_eco_b,bench_fft256_cycles,1088
alu_tile_eco_b,bench_fft_active_from_ns,42567
alu_tile_eco_b,bench_fft_active_to_ns,47122
alu_tile_eco_b,bench_read_to_write_cycles,7
alu_tile_eco_b,cell_area_um2,10298.7
alu_tile_eco_b,cells_moved_pct,0
alu_tile_eco_b,core_area_um2,29809.1
alu_tile_eco_b,die_area_um2,30990.1
alu_tile_eco_b,excepted_endpoints,328
alu_tile_eco_b,exceptions,11
alu_tile_eco_b,hold_slack_ns,0.006336
alu_tile_eco_b,max_delays_ns,1.017
alu_tile_eco_b,period_ns,1.01725
alu_tile_eco_b,power_mw,71.1729
alu_tile_eco_b,setup_slack_ns,0.005677
alu_tile_eco_b,synth_cells,67013
alu_tile_eco_b,timed_endpoints,40953
alu_tile_eco_b,wire_length_um,512745
