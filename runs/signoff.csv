name,figure,value
ssb_pipe,bench_points_per_cycle,1
ssb_pipe,cell_area_um2,3431.33
ssb_pipe,core_area_um2,30762.7
ssb_pipe,die_area_um2,31532.6
ssb_pipe,excepted_endpoints,0
ssb_pipe,exceptions,4
ssb_pipe,hold_slack_ns,0.005255
ssb_pipe,period_ns,1
ssb_pipe,power_mw,96.5271
ssb_pipe,setup_slack_ns,0.021047
ssb_pipe,synth_cells,17439
ssb_pipe,timed_endpoints,21954
ssb_pipe,wire_length_um,324144
ssb_pipe_eco,bench_points_per_cycle,1
ssb_pipe_eco,cell_area_um2,3562.9
ssb_pipe_eco,core_area_um2,30762.7
ssb_pipe_eco,die_area_um2,31532.6
ssb_pipe_eco,excepted_endpoints,0
ssb_pipe_eco,exceptions,4
ssb_pipe_eco,hold_slack_ns,0.005153
ssb_pipe_eco,period_ns,1
ssb_pipe_eco,power_mw,96.8433
ssb_pipe_eco,setup_slack_ns,0.014116
ssb_pipe_eco,synth_cells,18315
ssb_pipe_eco,timed_endpoints,22074
ssb_pipe_eco,wire_length_um,333987
ssb_top,bench_points_per_cycle,1
ssb_top,cell_area_um2,7496.32
ssb_top,core_area_um2,255262
ssb_top,die_area_um2,257840
ssb_top,excepted_endpoints,24
ssb_top,exceptions,6
ssb_top,hold_slack_ns,-0.018376
ssb_top,period_ns,1
ssb_top,power_mw,423.917
ssb_top,setup_slack_ns,0.006109
ssb_top,synth_cells,33199
ssb_top,timed_endpoints,50168
ssb_top,wire_length_um,506732
ssb_top_eco,bench_points_per_cycle,1
ssb_top_eco,cell_area_um2,7496.32
ssb_top_eco,core_area_um2,255262
ssb_top_eco,die_area_um2,257840
ssb_top_eco,excepted_endpoints,24
ssb_top_eco,exceptions,6
ssb_top_eco,hold_slack_ns,-0.018376
ssb_top_eco,period_ns,1
ssb_top_eco,power_mw,425.087
ssb_top_eco,setup_slack_ns,0.006109
ssb_top_eco,synth_cells,33199
ssb_top_eco,timed_endpoints,50168
ssb_top_eco,wire_length_um,506732
