name,figure,value
olomao_lane,bench_kept_copies_pct,100
olomao_lane,cell_area_um2,1865.76
olomao_lane,core_area_um2,2893.14
olomao_lane,die_area_um2,3010.6
olomao_lane,excepted_endpoints,192
olomao_lane,exceptions,13
olomao_lane,hold_slack_ns,0.006395
olomao_lane,max_delays_ns,0.94
olomao_lane,period_ns,0.941176
olomao_lane,power_mw,0.66366
olomao_lane,setup_slack_ns,0.039147
olomao_lane,synth_cells,8482
olomao_lane,timed_endpoints,12917
olomao_lane,wire_length_um,60178.5
olomao_mpf,bench_kept_copies_pct,100
olomao_mpf,bench_latency_cycles,18
olomao_mpf,cell_area_um2,14869
olomao_mpf,core_area_um2,53644.8
olomao_mpf,die_area_um2,55688.8
olomao_mpf,excepted_endpoints,56
olomao_mpf,exceptions,9
olomao_mpf,hold_slack_ns,0.004468
olomao_mpf,max_delays_ns,0.94
olomao_mpf,period_ns,0.941176
olomao_mpf,power_mw,51.5083
olomao_mpf,setup_slack_ns,0.014008
olomao_mpf,synth_cells,68050
olomao_mpf,timed_endpoints,70800
olomao_mpf,wire_length_um,1.00346e+06
