name,figure,value
demura,bench_decode_clocks,848
demura,bench_decode_lanes,8
demura,bench_pixel_latency,7
demura,bench_pixel_rate_pct,100
demura,cell_area_um2,785936
demura,core_area_um2,4.02073e+06
demura,decode_lane_clocks,6784
demura,die_area_um2,4.06594e+06
demura,excepted_endpoints,2358
demura,exceptions,12
demura,hold_slack_ns,0.029207
demura,max_delays_ns,10
demura,period_ns,12.5
demura,power_mw,126.808
demura,setup_slack_ns,0.124393
demura,synth_cells,38636
demura,timed_endpoints,63224
demura,wire_length_um,4.08784e+06
demura_revb,bench_decode_clocks,849
demura_revb,bench_decode_lanes,8
demura_revb,bench_pixel_latency,7
demura_revb,bench_pixel_rate_pct,100
demura_revb,cell_area_um2,757286
demura_revb,core_area_um2,3.88969e+06
demura_revb,decode_lane_clocks,6792
demura_revb,die_area_um2,3.93353e+06
demura_revb,excepted_endpoints,2360
demura_revb,exceptions,12
demura_revb,hold_slack_ns,0.086665
demura_revb,max_delays_ns,10
demura_revb,period_ns,12.5
demura_revb,power_mw,126.277
demura_revb,setup_slack_ns,0.218229
demura_revb,synth_cells,38360
demura_revb,timed_endpoints,63218
demura_revb,wire_length_um,4.09818e+06
