name,figure,value
cras_tile,bench_cycles,9051
cras_tile,bench_piece_rate_pct,100
cras_tile,bench_rows,256
cras_tile,bench_step_rate_pct,100
cras_tile,bench_stream_cycles,8830
cras_tile,cell_area_um2,3546.35
cras_tile,core_area_um2,5808.67
cras_tile,die_area_um2,6162.32
cras_tile,excepted_endpoints,0
cras_tile,exceptions,2
cras_tile,hold_slack_ns,0.009099
cras_tile,period_ns,1
cras_tile,power_mw,10.8413
cras_tile,setup_slack_ns,0.000984
cras_tile,synth_cells,23956
cras_tile,timed_endpoints,10146
cras_tile,wire_length_um,101840
cras_top,bench_cycles,9051
cras_top,bench_piece_rate_pct,100
cras_top,bench_rows,256
cras_top,bench_step_rate_pct,100
cras_top,bench_stream_cycles,8830
cras_top,cell_area_um2,6891.02
cras_top,core_area_um2,121677
cras_top,die_area_um2,125176
cras_top,excepted_endpoints,88
cras_top,exceptions,7
cras_top,hold_slack_ns,0.008119
cras_top,max_delays_ns,1
cras_top,period_ns,1
cras_top,power_mw,275.973
cras_top,setup_slack_ns,0.001979
cras_top,synth_cells,40833
cras_top,timed_endpoints,39554
cras_top,wire_length_um,470623
