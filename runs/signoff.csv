name,figure,value
fct_port,bench_client_gbps,112.2
fct_port,cell_area_um2,9399.22
fct_port,core_area_um2,22289.9
fct_port,die_area_um2,22939.6
fct_port,excepted_endpoints,0
fct_port,exceptions,3
fct_port,hold_slack_ns,0.003986
fct_port,period_ns,0.941
fct_port,power_mw,88.4528
fct_port,setup_slack_ns,0.018367
fct_port,synth_cells,55477
fct_port,timed_endpoints,53821
fct_port,wire_length_um,342368
fct_port_eco,bench_client_gbps,112.2
fct_port_eco,cell_area_um2,9281
fct_port_eco,core_area_um2,22047.6
fct_port_eco,die_area_um2,22693.8
fct_port_eco,excepted_endpoints,0
fct_port_eco,exceptions,3
fct_port_eco,hold_slack_ns,0.010817
fct_port_eco,period_ns,0.941
fct_port_eco,power_mw,87.4943
fct_port_eco,setup_slack_ns,0.05667
fct_port_eco,synth_cells,54382
fct_port_eco,timed_endpoints,53161
fct_port_eco,wire_length_um,342024
fct_top,bench_client_gbps,112.2
fct_top,cell_area_um2,4365.65
fct_top,core_area_um2,137670
fct_top,die_area_um2,139301
fct_top,excepted_endpoints,1198
fct_top,exceptions,21
fct_top,hold_slack_ns,0.00581
fct_top,max_delays_ns,17.341
fct_top,period_ns,6.4
fct_top,power_mw,368.313
fct_top,setup_slack_ns,0
fct_top,synth_cells,24296
fct_top,timed_endpoints,25910
fct_top,wire_length_um,297912
fct_top_eco,bench_client_gbps,112.2
fct_top_eco,cell_area_um2,4417.16
fct_top_eco,core_area_um2,136656
fct_top_eco,die_area_um2,138281
fct_top_eco,excepted_endpoints,1198
fct_top_eco,exceptions,21
fct_top_eco,hold_slack_ns,0.005347
fct_top_eco,max_delays_ns,17.341
fct_top_eco,period_ns,6.4
fct_top_eco,power_mw,364.433
fct_top_eco,setup_slack_ns,0
fct_top_eco,synth_cells,24422
fct_top_eco,timed_endpoints,25895
fct_top_eco,wire_length_um,298677
