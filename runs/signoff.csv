name,figure,value
fse_lane,bench_drain_cycles,1623
fse_lane,bench_kilosample_cycles,1984
fse_lane,cell_area_um2,467721
fse_lane,core_area_um2,1.63401e+06
fse_lane,die_area_um2,1.65588e+06
fse_lane,excepted_endpoints,8
fse_lane,exceptions,8
fse_lane,hold_slack_ns,0.076041
fse_lane,max_delays_ns,8.333
fse_lane,period_ns,8.333
fse_lane,power_mw,27.2265
fse_lane,setup_slack_ns,0.862824
fse_lane,synth_cells,18228
fse_lane,timed_endpoints,20917
fse_lane,wire_length_um,1.5605e+06
fse_lane_133,bench_drain_cycles,1623
fse_lane_133,bench_kilosample_cycles,1984
fse_lane_133,cell_area_um2,470931
fse_lane_133,core_area_um2,1.63401e+06
fse_lane_133,die_area_um2,1.65588e+06
fse_lane_133,excepted_endpoints,8
fse_lane_133,exceptions,8
fse_lane_133,hold_slack_ns,0.066076
fse_lane_133,max_delays_ns,7.5
fse_lane_133,period_ns,7.5
fse_lane_133,power_mw,30.5897
fse_lane_133,setup_slack_ns,0.275517
fse_lane_133,synth_cells,18389
fse_lane_133,timed_endpoints,20917
fse_lane_133,wire_length_um,1.59128e+06
fse_lane_eco2,bench_drain_cycles,1623
fse_lane_eco2,bench_kilosample_cycles,1984
fse_lane_eco2,cell_area_um2,480591
fse_lane_eco2,core_area_um2,1.63401e+06
fse_lane_eco2,die_area_um2,1.65588e+06
fse_lane_eco2,excepted_endpoints,8
fse_lane_eco2,exceptions,8
fse_lane_eco2,hold_slack_ns,0.05555
fse_lane_eco2,max_delays_ns,8.333
fse_lane_eco2,period_ns,8.333
fse_lane_eco2,power_mw,27.8281
fse_lane_eco2,setup_slack_ns,0.961934
fse_lane_eco2,synth_cells,18412
fse_lane_eco2,timed_endpoints,21029
fse_lane_eco2,wire_length_um,1.56711e+06
fse_lane_eco2_133,bench_drain_cycles,1623
fse_lane_eco2_133,bench_kilosample_cycles,1984
fse_lane_eco2_133,cell_area_um2,481593
fse_lane_eco2_133,core_area_um2,1.63401e+06
fse_lane_eco2_133,die_area_um2,1.65588e+06
fse_lane_eco2_133,excepted_endpoints,8
fse_lane_eco2_133,exceptions,8
fse_lane_eco2_133,hold_slack_ns,0.062208
fse_lane_eco2_133,max_delays_ns,7.5
fse_lane_eco2_133,period_ns,7.5
fse_lane_eco2_133,power_mw,30.6972
fse_lane_eco2_133,setup_slack_ns,0.265715
fse_lane_eco2_133,synth_cells,18511
fse_lane_eco2_133,timed_endpoints,21029
fse_lane_eco2_133,wire_length_um,1.62542e+06
fse_lane_spare,bench_drain_cycles,1623
fse_lane_spare,bench_kilosample_cycles,1984
fse_lane_spare,cell_area_um2,480591
fse_lane_spare,core_area_um2,1.63401e+06
fse_lane_spare,die_area_um2,1.65588e+06
fse_lane_spare,excepted_endpoints,8
fse_lane_spare,exceptions,8
fse_lane_spare,hold_slack_ns,0.055551
fse_lane_spare,max_delays_ns,8.333
fse_lane_spare,period_ns,8.333
fse_lane_spare,power_mw,27.828
fse_lane_spare,setup_slack_ns,0.961934
fse_lane_spare,synth_cells,18228
fse_lane_spare,timed_endpoints,21029
fse_lane_spare,wire_length_um,1.56689e+06
fse_lane_spare_133,bench_drain_cycles,1623
fse_lane_spare_133,bench_kilosample_cycles,1984
fse_lane_spare_133,cell_area_um2,481593
fse_lane_spare_133,core_area_um2,1.63401e+06
fse_lane_spare_133,die_area_um2,1.65588e+06
fse_lane_spare_133,excepted_endpoints,8
fse_lane_spare_133,exceptions,8
fse_lane_spare_133,hold_slack_ns,0.06222
fse_lane_spare_133,max_delays_ns,7.5
fse_lane_spare_133,period_ns,7.5
fse_lane_spare_133,power_mw,30.6971
fse_lane_spare_133,setup_slack_ns,0.265696
fse_lane_spare_133,synth_cells,18389
fse_lane_spare_133,timed_endpoints,21029
fse_lane_spare_133,wire_length_um,1.62534e+06
fse_top,bench_drain_cycles,1623
fse_top,bench_kilosample_cycles,1984
fse_top,cell_area_um2,114062
fse_top,core_area_um2,7.3482e+06
fse_top,die_area_um2,8.01853e+06
fse_top,excepted_endpoints,548
fse_top,exceptions,30
fse_top,hold_slack_ns,0.036103
fse_top,max_delays_ns,93.333
fse_top,period_ns,8.333
fse_top,power_mw,115.62
fse_top,setup_slack_ns,1.28811
fse_top,synth_cells,3664
fse_top,timed_endpoints,5966
fse_top,wire_length_um,970372
fse_top_133,bench_drain_cycles,1623
fse_top_133,bench_kilosample_cycles,1984
fse_top_133,cell_area_um2,113077
fse_top_133,core_area_um2,7.3482e+06
fse_top_133,die_area_um2,8.01853e+06
fse_top_133,excepted_endpoints,552
fse_top_133,exceptions,30
fse_top_133,hold_slack_ns,0.03241
fse_top_133,max_delays_ns,92.5
fse_top_133,period_ns,7.5
fse_top_133,power_mw,129.935
fse_top_133,setup_slack_ns,0.624012
fse_top_133,synth_cells,3659
fse_top_133,timed_endpoints,5986
fse_top_133,wire_length_um,952861
fse_top_eco1,bench_drain_cycles,1623
fse_top_eco1,bench_kilosample_cycles,1984
fse_top_eco1,cell_area_um2,114472
fse_top_eco1,core_area_um2,7.3482e+06
fse_top_eco1,die_area_um2,8.01853e+06
fse_top_eco1,excepted_endpoints,552
fse_top_eco1,exceptions,30
fse_top_eco1,hold_slack_ns,0.038741
fse_top_eco1,max_delays_ns,93.333
fse_top_eco1,period_ns,8.333
fse_top_eco1,power_mw,115.164
fse_top_eco1,setup_slack_ns,1.27723
fse_top_eco1,synth_cells,3667
fse_top_eco1,timed_endpoints,5986
fse_top_eco1,wire_length_um,964787
fse_top_eco2,bench_drain_cycles,1623
fse_top_eco2,bench_kilosample_cycles,1984
fse_top_eco2,cell_area_um2,116321
fse_top_eco2,core_area_um2,7.3482e+06
fse_top_eco2,die_area_um2,8.01853e+06
fse_top_eco2,excepted_endpoints,552
fse_top_eco2,exceptions,30
fse_top_eco2,hold_slack_ns,0.040468
fse_top_eco2,max_delays_ns,93.333
fse_top_eco2,period_ns,8.333
fse_top_eco2,power_mw,118.145
fse_top_eco2,setup_slack_ns,1.07696
fse_top_eco2,synth_cells,3708
fse_top_eco2,timed_endpoints,6022
fse_top_eco2,wire_length_um,964480
fse_top_eco2_133,bench_drain_cycles,1623
fse_top_eco2_133,bench_kilosample_cycles,1984
fse_top_eco2_133,cell_area_um2,118351
fse_top_eco2_133,core_area_um2,7.3482e+06
fse_top_eco2_133,die_area_um2,8.01853e+06
fse_top_eco2_133,excepted_endpoints,552
fse_top_eco2_133,exceptions,30
fse_top_eco2_133,hold_slack_ns,0.052187
fse_top_eco2_133,max_delays_ns,92.5
fse_top_eco2_133,period_ns,7.5
fse_top_eco2_133,power_mw,130.622
fse_top_eco2_133,setup_slack_ns,0.711851
fse_top_eco2_133,synth_cells,3696
fse_top_eco2_133,timed_endpoints,6022
fse_top_eco2_133,wire_length_um,959145
fse_top_eco3,bench_drain_cycles,1623
fse_top_eco3,bench_kilosample_cycles,1984
fse_top_eco3,cell_area_um2,116321
fse_top_eco3,core_area_um2,7.3482e+06
fse_top_eco3,die_area_um2,8.01853e+06
fse_top_eco3,excepted_endpoints,552
fse_top_eco3,exceptions,30
fse_top_eco3,hold_slack_ns,0.040468
fse_top_eco3,max_delays_ns,93.333
fse_top_eco3,period_ns,8.333
fse_top_eco3,power_mw,118.146
fse_top_eco3,setup_slack_ns,1.07505
fse_top_eco3,synth_cells,3665
fse_top_eco3,timed_endpoints,6025
fse_top_eco3,wire_length_um,970035
fse_top_eco3_133,bench_drain_cycles,1623
fse_top_eco3_133,bench_kilosample_cycles,1984
fse_top_eco3_133,cell_area_um2,118351
fse_top_eco3_133,core_area_um2,7.3482e+06
fse_top_eco3_133,die_area_um2,8.01853e+06
fse_top_eco3_133,excepted_endpoints,552
fse_top_eco3_133,exceptions,30
fse_top_eco3_133,hold_slack_ns,0.052199
fse_top_eco3_133,max_delays_ns,92.5
fse_top_eco3_133,period_ns,7.5
fse_top_eco3_133,power_mw,130.625
fse_top_eco3_133,setup_slack_ns,0.711127
fse_top_eco3_133,synth_cells,3659
fse_top_eco3_133,timed_endpoints,6025
fse_top_eco3_133,wire_length_um,963325
fse_top_eco4,bench_drain_cycles,1623
fse_top_eco4,bench_kilosample_cycles,1984
fse_top_eco4,cell_area_um2,116321
fse_top_eco4,core_area_um2,7.3482e+06
fse_top_eco4,die_area_um2,8.01853e+06
fse_top_eco4,excepted_endpoints,552
fse_top_eco4,exceptions,30
fse_top_eco4,hold_slack_ns,0.040468
fse_top_eco4,max_delays_ns,93.333
fse_top_eco4,period_ns,8.333
fse_top_eco4,power_mw,118.147
fse_top_eco4,setup_slack_ns,1.07502
fse_top_eco4,synth_cells,3727
fse_top_eco4,timed_endpoints,6028
fse_top_eco4,wire_length_um,973895
fse_top_eco4_133,bench_drain_cycles,1623
fse_top_eco4_133,bench_kilosample_cycles,1984
fse_top_eco4_133,cell_area_um2,118351
fse_top_eco4_133,core_area_um2,7.3482e+06
fse_top_eco4_133,die_area_um2,8.01853e+06
fse_top_eco4_133,excepted_endpoints,552
fse_top_eco4_133,exceptions,30
fse_top_eco4_133,hold_slack_ns,0.052199
fse_top_eco4_133,max_delays_ns,92.5
fse_top_eco4_133,period_ns,7.5
fse_top_eco4_133,power_mw,130.625
fse_top_eco4_133,setup_slack_ns,0.711032
fse_top_eco4_133,synth_cells,3707
fse_top_eco4_133,timed_endpoints,6028
fse_top_eco4_133,wire_length_um,964013
fse_top_spare,bench_drain_cycles,1623
fse_top_spare,bench_kilosample_cycles,1984
fse_top_spare,cell_area_um2,116321
fse_top_spare,core_area_um2,7.3482e+06
fse_top_spare,die_area_um2,8.01853e+06
fse_top_spare,excepted_endpoints,552
fse_top_spare,exceptions,30
fse_top_spare,hold_slack_ns,0.040468
fse_top_spare,max_delays_ns,93.333
fse_top_spare,period_ns,8.333
fse_top_spare,power_mw,118.144
fse_top_spare,setup_slack_ns,1.07696
fse_top_spare,synth_cells,3667
fse_top_spare,timed_endpoints,6022
fse_top_spare,wire_length_um,963734
fse_top_spare_133,bench_drain_cycles,1623
fse_top_spare_133,bench_kilosample_cycles,1984
fse_top_spare_133,cell_area_um2,118351
fse_top_spare_133,core_area_um2,7.3482e+06
fse_top_spare_133,die_area_um2,8.01853e+06
fse_top_spare_133,excepted_endpoints,552
fse_top_spare_133,exceptions,30
fse_top_spare_133,hold_slack_ns,0.052184
fse_top_spare_133,max_delays_ns,92.5
fse_top_spare_133,period_ns,7.5
fse_top_spare_133,power_mw,130.621
fse_top_spare_133,setup_slack_ns,0.711851
fse_top_spare_133,synth_cells,3659
fse_top_spare_133,timed_endpoints,6022
fse_top_spare_133,wire_length_um,958357
