name,figure,value
tile,bench_lane_busy_pct,98.23
tile,cell_area_um2,3867.8
tile,core_area_um2,25856.8
tile,die_area_um2,27277
tile,excepted_endpoints,80
tile,exceptions,20
tile,hold_slack_ns,0.007901
tile,max_delays_ns,11
tile,period_ns,1
tile,power_mw,60.0996
tile,setup_slack_ns,0.059344
tile,synth_cells,21317
tile,timed_endpoints,22844
tile,wire_length_um,281109
