name,figure,value
fse_lane,bench_drain_cycles,1623
fse_lane,bench_kilosample_cycles,1984
fse_lane,cell_area_um2,469206
fse_lane,core_area_um2,1.63401e+06
fse_lane,die_area_um2,1.65588e+06
fse_lane,excepted_endpoints,8
fse_lane,exceptions,8
fse_lane,hold_slack_ns,0.027371
fse_lane,max_delays_ns,8.333
fse_lane,period_ns,8.333
fse_lane,power_mw,25.8728
fse_lane,setup_slack_ns,0.881255
fse_lane,synth_cells,18228
fse_lane,timed_endpoints,20917
fse_lane,wire_length_um,1.5605e+06
