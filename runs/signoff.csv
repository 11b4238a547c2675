name,figure,value
engine,bench_lane_busy_pct,97.76
engine,cell_area_um2,3345.98
engine,core_area_um2,121824
engine,die_area_um2,138928
engine,excepted_endpoints,824
engine,exceptions,33
engine,hold_slack_ns,0.007803
engine,max_delays_ns,11
engine,period_ns,1
engine,power_mw,190.227
engine,setup_slack_ns,0.194788
engine,synth_cells,15852
engine,timed_endpoints,21872
engine,wire_length_um,226234
engine_1200mhz,bench_lane_busy_pct,97.76
engine_1200mhz,cell_area_um2,3345.98
engine_1200mhz,core_area_um2,121824
engine_1200mhz,die_area_um2,138928
engine_1200mhz,excepted_endpoints,824
engine_1200mhz,exceptions,33
engine_1200mhz,hold_slack_ns,0.007803
engine_1200mhz,max_delays_ns,10.833
engine_1200mhz,period_ns,0.833
engine_1200mhz,power_mw,230.19
engine_1200mhz,setup_slack_ns,0.027788
engine_1200mhz,synth_cells,15852
engine_1200mhz,timed_endpoints,21872
engine_1200mhz,wire_length_um,226234
engine_sum_overflow,bench_lane_busy_pct,97.76
engine_sum_overflow,cell_area_um2,3678.11
engine_sum_overflow,core_area_um2,121824
engine_sum_overflow,die_area_um2,138928
engine_sum_overflow,excepted_endpoints,4574
engine_sum_overflow,exceptions,33
engine_sum_overflow,hold_slack_ns,0.007658
engine_sum_overflow,max_delays_ns,11
engine_sum_overflow,period_ns,1
engine_sum_overflow,power_mw,187.808
engine_sum_overflow,setup_slack_ns,0.065424
engine_sum_overflow,synth_cells,15610
engine_sum_overflow,timed_endpoints,21860
engine_sum_overflow,wire_length_um,218362
tile,bench_lane_busy_pct,98.23
tile,cell_area_um2,4078.78
tile,core_area_um2,25777.4
tile,die_area_um2,27195.8
tile,excepted_endpoints,340
tile,exceptions,24
tile,hold_slack_ns,0.006129
tile,max_delays_ns,11
tile,period_ns,1
tile,power_mw,44.5986
tile,setup_slack_ns,0.115064
tile,synth_cells,21294
tile,timed_endpoints,23116
tile,wire_length_um,285934
tile_1200mhz,bench_lane_busy_pct,98.23
tile_1200mhz,cell_area_um2,4078.78
tile_1200mhz,core_area_um2,25777.4
tile_1200mhz,die_area_um2,27195.8
tile_1200mhz,excepted_endpoints,340
tile_1200mhz,exceptions,24
tile_1200mhz,hold_slack_ns,0.006129
tile_1200mhz,max_delays_ns,10.833
tile_1200mhz,period_ns,0.833
tile_1200mhz,power_mw,53.3954
tile_1200mhz,setup_slack_ns,0.033063
tile_1200mhz,synth_cells,21294
tile_1200mhz,timed_endpoints,23116
tile_1200mhz,wire_length_um,285934
tile_sum_overflow,bench_lane_busy_pct,98.23
tile_sum_overflow,cell_area_um2,3864.71
tile_sum_overflow,core_area_um2,25777.4
tile_sum_overflow,die_area_um2,27195.8
tile_sum_overflow,excepted_endpoints,88
tile_sum_overflow,exceptions,24
tile_sum_overflow,hold_slack_ns,0.009888
tile_sum_overflow,max_delays_ns,11
tile_sum_overflow,period_ns,1
tile_sum_overflow,power_mw,43.9561
tile_sum_overflow,setup_slack_ns,0.063181
tile_sum_overflow,synth_cells,19624
tile_sum_overflow,timed_endpoints,23108
tile_sum_overflow,wire_length_um,272198
