name,figure,value
spmv_lane,bench_multipliers,16
spmv_lane,bench_nonzeros_per_cycle,10.0861
spmv_lane,bench_spread4_nonzeros_per_cycle,4.9476
spmv_lane,bench_stencil_nonzeros_per_cycle,12.2409
spmv_lane,bench_tile_latency_cycles,18
spmv_lane,cell_area_um2,2787.55
spmv_lane,core_area_um2,11042.5
spmv_lane,die_area_um2,11613.6
spmv_lane,excepted_endpoints,0
spmv_lane,exceptions,2
spmv_lane,hold_slack_ns,0.006347
spmv_lane,period_ns,0.888
spmv_lane,power_mw,57.8986
spmv_lane,setup_slack_ns,0.017781
spmv_lane,synth_cells,16331
spmv_lane,timed_endpoints,14410
spmv_lane,wire_length_um,112772
spmv_lane_eco,bench_multipliers,16
spmv_lane_eco,bench_nonzeros_per_cycle,10.0861
spmv_lane_eco,bench_spread4_nonzeros_per_cycle,4.9476
spmv_lane_eco,bench_stencil_nonzeros_per_cycle,12.2409
spmv_lane_eco,bench_tile_latency_cycles,18
spmv_lane_eco,cell_area_um2,2787.99
spmv_lane_eco,core_area_um2,11042.5
spmv_lane_eco,die_area_um2,11613.6
spmv_lane_eco,excepted_endpoints,0
spmv_lane_eco,exceptions,2
spmv_lane_eco,hold_slack_ns,0.006233
spmv_lane_eco,period_ns,0.888
spmv_lane_eco,power_mw,57.8975
spmv_lane_eco,setup_slack_ns,0.01503
spmv_lane_eco,synth_cells,16335
spmv_lane_eco,timed_endpoints,14410
spmv_lane_eco,wire_length_um,112825
spmv_tile,bench_multipliers,16
spmv_tile,bench_nonzeros_per_cycle,10.0861
spmv_tile,bench_spread4_nonzeros_per_cycle,4.9476
spmv_tile,bench_stencil_nonzeros_per_cycle,12.2409
spmv_tile,bench_tile_latency_cycles,18
spmv_tile,cell_area_um2,4074.53
spmv_tile,core_area_um2,75444.2
spmv_tile,die_area_um2,76680.3
spmv_tile,excepted_endpoints,1192
spmv_tile,exceptions,12
spmv_tile,hold_slack_ns,0.006128
spmv_tile,max_delays_ns,4.888
spmv_tile,nonzeros_per_multiplier_cycle,0.630381
spmv_tile,period_ns,0.888
spmv_tile,power_mw,285.821
spmv_tile,setup_slack_ns,0.004116
spmv_tile,synth_cells,20436
spmv_tile,timed_endpoints,22546
spmv_tile,wire_length_um,338260
spmv_tile_eco,bench_multipliers,16
spmv_tile_eco,bench_nonzeros_per_cycle,10.0861
spmv_tile_eco,bench_spread4_nonzeros_per_cycle,4.9476
spmv_tile_eco,bench_stencil_nonzeros_per_cycle,12.2409
spmv_tile_eco,bench_tile_latency_cycles,18
spmv_tile_eco,cell_area_um2,4074.53
spmv_tile_eco,core_area_um2,75444.2
spmv_tile_eco,die_area_um2,76680.3
spmv_tile_eco,excepted_endpoints,1192
spmv_tile_eco,exceptions,12
spmv_tile_eco,hold_slack_ns,0.006128
spmv_tile_eco,max_delays_ns,4.888
spmv_tile_eco,nonzeros_per_multiplier_cycle,0.630381
spmv_tile_eco,period_ns,0.888
spmv_tile_eco,power_mw,285.817
spmv_tile_eco,setup_slack_ns,0.004116
spmv_tile_eco,synth_cells,20436
spmv_tile_eco,timed_endpoints,22546
spmv_tile_eco,wire_length_um,338260
