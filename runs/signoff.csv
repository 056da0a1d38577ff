name,figure,value
fct_port,bench_client_gbps,112.2
fct_port,cell_area_um2,9238.72
fct_port,core_area_um2,23181.9
fct_port,die_area_um2,23844.4
fct_port,excepted_endpoints,0
fct_port,exceptions,3
fct_port,hold_slack_ns,0.006827
fct_port,period_ns,0.941
fct_port,power_mw,88.9309
fct_port,setup_slack_ns,0.043132
fct_port,synth_cells,54089
fct_port,timed_endpoints,52936
fct_port,wire_length_um,340349
