name,figure,value
vrt,bench_lane_rate,0.842
vrt,bench_rate_end_ns,29717
vrt,bench_rate_start_ns,6502.1
vrt,cell_area_um2,9654.63
vrt,core_area_um2,48037.6
vrt,die_area_um2,50064.8
vrt,excepted_endpoints,282
vrt,exceptions,13
vrt,hold_slack_ns,0.007041
vrt,max_delays_ns,0.909
vrt,period_ns,0.909
vrt,power_mw,84.338
vrt,setup_slack_ns,0.015646
vrt,synth_cells,60043
vrt,timed_endpoints,73200
vrt,wire_length_um,598721
