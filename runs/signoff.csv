name,figure,value
vrt,bench_lane_rate,0.8443
vrt,bench_rate_end_ns,29638.8
vrt,bench_rate_start_ns,6487.5
vrt,cell_area_um2,9668.46
vrt,core_area_um2,48037.6
vrt,die_area_um2,50064.8
vrt,excepted_endpoints,282
vrt,exceptions,13
vrt,hold_slack_ns,0.002814
vrt,max_delays_ns,0.909
vrt,period_ns,0.909
vrt,power_mw,84.706
vrt,setup_slack_ns,0.01233
vrt,synth_cells,60142
vrt,timed_endpoints,73170
vrt,wire_length_um,602193
