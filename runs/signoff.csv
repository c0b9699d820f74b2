name,figure,value
enshi_lfm,bench_latency_clocks,4838
enshi_lfm,bench_pixel_rate_permille,1000
enshi_lfm,cell_area_um2,826227
enshi_lfm,core_area_um2,4.31854e+06
enshi_lfm,die_area_um2,4.41588e+06
enshi_lfm,excepted_endpoints,0
enshi_lfm,exceptions,7
enshi_lfm,hold_slack_ns,0.061264
enshi_lfm,latency_spread_clocks,0
enshi_lfm,period_ns,8.68
enshi_lfm,power_mw,29.8625
enshi_lfm,setup_slack_ns,0.087912
enshi_lfm,synth_cells,44878
enshi_lfm,timed_endpoints,44441
enshi_lfm,wire_length_um,2.97243e+06
