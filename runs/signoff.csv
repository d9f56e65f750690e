name,figure,value
paarl_se,bench_region_interval_cycles,1536
paarl_se,cell_area_um2,1.48497e+06
paarl_se,core_area_um2,6.12181e+06
paarl_se,die_area_um2,6.12181e+06
paarl_se,excepted_endpoints,350
paarl_se,exceptions,11
paarl_se,hold_slack_ns,0.08395
paarl_se,max_delays_ns,36.96
paarl_se,period_ns,9.615
paarl_se,power_mw,334.5
paarl_se,setup_slack_ns,0.47174
paarl_se,synth_cells,108172
paarl_se,timed_endpoints,101290
paarl_se,wire_length_um,5.15517e+06
