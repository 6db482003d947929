name,figure,value
nsol_tile,bench_iteration_cycles,2150
nsol_tile,bench_lanes,1
nsol_tile,cell_area_um2,11641.8
nsol_tile,core_area_um2,42309.5
nsol_tile,die_area_um2,44143.6
nsol_tile,excepted_endpoints,0
nsol_tile,exceptions,4
nsol_tile,hold_slack_ns,0.004066
nsol_tile,iteration_cycles_times_lanes,2150
nsol_tile,period_ns,1.176
nsol_tile,power_mw,79.9395
nsol_tile,setup_slack_ns,0.003755
nsol_tile,synth_cells,75378
nsol_tile,timed_endpoints,34722
nsol_tile,wire_length_um,503079
nsol_tile_b,bench_iteration_cycles,2150
nsol_tile_b,bench_lanes,1
nsol_tile_b,cell_area_um2,11653
nsol_tile_b,core_area_um2,38743.9
nsol_tile_b,die_area_um2,40517.1
nsol_tile_b,excepted_endpoints,0
nsol_tile_b,exceptions,4
nsol_tile_b,hold_slack_ns,0.003758
nsol_tile_b,iteration_cycles_times_lanes,2150
nsol_tile_b,period_ns,1.176
nsol_tile_b,power_mw,80.0221
nsol_tile_b,setup_slack_ns,0.008289
nsol_tile_b,synth_cells,75378
nsol_tile_b,timed_endpoints,34722
nsol_tile_b,wire_length_um,503872
nsol_tile_b_eco1,bench_iteration_cycles,2150
nsol_tile_b_eco1,bench_lanes,1
nsol_tile_b_eco1,cell_area_um2,11662.3
nsol_tile_b_eco1,core_area_um2,38757.6
nsol_tile_b_eco1,die_area_um2,40531
nsol_tile_b_eco1,excepted_endpoints,0
nsol_tile_b_eco1,exceptions,4
nsol_tile_b_eco1,hold_slack_ns,0.006994
nsol_tile_b_eco1,iteration_cycles_times_lanes,2150
nsol_tile_b_eco1,period_ns,1.176
nsol_tile_b_eco1,power_mw,80.0686
nsol_tile_b_eco1,setup_slack_ns,0.012396
nsol_tile_b_eco1,synth_cells,77285
nsol_tile_b_eco1,timed_endpoints,34670
nsol_tile_b_eco1,wire_length_um,501007
nsol_tile_eco1,bench_iteration_cycles,2150
nsol_tile_eco1,bench_lanes,1
nsol_tile_eco1,iteration_cycles_times_lanes,2150
nsol_tile_eco1,synth_cells,77285
