name,figure,value
engine,bench_lane_busy_pct,97.76
engine,cell_area_um2,3622.93
engine,core_area_um2,121824
engine,die_area_um2,138928
engine,excepted_endpoints,4574
engine,exceptions,29
engine,hold_slack_ns,0.01245
engine,max_delays_ns,11
engine,period_ns,1
engine,power_mw,252.789
engine,setup_slack_ns,0.041785
engine,synth_cells,15600
engine,timed_endpoints,21850
engine,wire_length_um,220660
tile,bench_lane_busy_pct,98.23
tile,cell_area_um2,3787.87
tile,core_area_um2,25777.4
tile,die_area_um2,27195.8
tile,excepted_endpoints,80
tile,exceptions,20
tile,hold_slack_ns,0.009121
tile,max_delays_ns,11
tile,period_ns,1
tile,power_mw,60.1877
tile,setup_slack_ns,0.051037
tile,synth_cells,20342
tile,timed_endpoints,22844
tile,wire_length_um,285970
