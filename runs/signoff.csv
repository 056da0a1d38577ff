name,figure,value
fct_port,bench_client_gbps,112.2
fct_port,cell_area_um2,9251.59
fct_port,core_area_um2,22128.9
fct_port,die_area_um2,22776.3
fct_port,excepted_endpoints,0
fct_port,exceptions,3
fct_port,hold_slack_ns,0.006179
fct_port,period_ns,0.941
fct_port,power_mw,86.892
fct_port,setup_slack_ns,0.044294
fct_port,synth_cells,54448
fct_port,timed_endpoints,53136
fct_port,wire_length_um,335848
fct_top,bench_client_gbps,112.2
fct_top,cell_area_um2,4403.47
fct_top,core_area_um2,136724
fct_top,die_area_um2,138349
fct_top,excepted_endpoints,1208
fct_top,exceptions,25
fct_top,hold_slack_ns,0.004457
fct_top,max_delays_ns,17.341
fct_top,period_ns,6.4
fct_top,power_mw,362.233
fct_top,setup_slack_ns,0
fct_top,synth_cells,24422
fct_top,timed_endpoints,25896
fct_top,wire_length_um,300832
