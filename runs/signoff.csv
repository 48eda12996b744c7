name,figure,value
demura,bench_decode_clocks,807
demura,bench_decode_lanes,8
demura,bench_pixel_latency,7
demura,bench_pixel_rate_pct,100
demura,cell_area_um2,799925
demura,core_area_um2,4.02073e+06
demura,decode_lane_clocks,6456
demura,die_area_um2,4.06594e+06
demura,excepted_endpoints,2364
demura,exceptions,12
demura,hold_slack_ns,0.088659
demura,max_delays_ns,10
demura,period_ns,12.5
demura,power_mw,126.832
demura,setup_slack_ns,0.478392
demura,synth_cells,38360
demura,timed_endpoints,63213
demura,wire_length_um,4.10623e+06
