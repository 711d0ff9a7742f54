name,figure,value
drp_cluster,bench_cycles,3881
drp_cluster,bench_frame_rate_pct_128,65.44
drp_cluster,bench_frame_rate_pct_1500,41.33
drp_cluster,bench_frame_rate_pct_64,100
drp_cluster,bench_frame_rate_pct_9000,40.16
drp_cluster,bench_line_rate_pct,100
drp_cluster,cell_area_um2,8066.5
drp_cluster,core_area_um2,111258
drp_cluster,die_area_um2,114345
drp_cluster,excepted_endpoints,2336
drp_cluster,exceptions,14
drp_cluster,hold_slack_ns,0.007048
drp_cluster,max_delays_ns,1
drp_cluster,period_ns,1.176
drp_cluster,power_mw,54.1418
drp_cluster,setup_slack_ns,0.084949
drp_cluster,synth_cells,26368
drp_cluster,timed_endpoints,63484
drp_cluster,wire_length_um,642701
drp_cluster_eco1,bench_cycles,3881
drp_cluster_eco1,bench_frame_rate_pct_128,65.44
drp_cluster_eco1,bench_frame_rate_pct_1500,41.33
drp_cluster_eco1,bench_frame_rate_pct_64,100
drp_cluster_eco1,bench_frame_rate_pct_9000,40.16
drp_cluster_eco1,bench_line_rate_pct,100
drp_cluster_eco1,cell_area_um2,8066.01
drp_cluster_eco1,core_area_um2,111258
drp_cluster_eco1,die_area_um2,114345
drp_cluster_eco1,excepted_endpoints,2336
drp_cluster_eco1,exceptions,14
drp_cluster_eco1,hold_slack_ns,0.007162
drp_cluster_eco1,max_delays_ns,1
drp_cluster_eco1,period_ns,1.176
drp_cluster_eco1,power_mw,54.157
drp_cluster_eco1,setup_slack_ns,0.08495
drp_cluster_eco1,synth_cells,26337
drp_cluster_eco1,timed_endpoints,63484
drp_cluster_eco1,wire_length_um,644943
drp_tile,bench_cycles,5486
drp_tile,bench_line_rate_pct,100
drp_tile,cell_area_um2,5412.8
drp_tile,core_area_um2,12254.5
drp_tile,die_area_um2,12494.8
drp_tile,excepted_endpoints,0
drp_tile,exceptions,2
drp_tile,hold_slack_ns,0.009689
drp_tile,period_ns,1.176
drp_tile,power_mw,5.90636
drp_tile,setup_slack_ns,0.040653
drp_tile,synth_cells,25851
drp_tile,timed_endpoints,38004
drp_tile,wire_length_um,223972
