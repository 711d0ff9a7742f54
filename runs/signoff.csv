name,figure,value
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
