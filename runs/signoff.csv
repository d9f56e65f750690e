name,figure,value
paarl_se,bench_region_interval_cycles,1536
paarl_se,cell_area_um2,1.37663e+06
paarl_se,core_area_um2,6.12181e+06
paarl_se,die_area_um2,6.12181e+06
paarl_se,excepted_endpoints,318
paarl_se,exceptions,11
paarl_se,hold_slack_ns,0.057812
paarl_se,max_delays_ns,36.96
paarl_se,period_ns,9.615
paarl_se,power_mw,315.276
paarl_se,setup_slack_ns,0.072902
paarl_se,synth_cells,110854
paarl_se,timed_endpoints,101324
paarl_se,wire_length_um,4.97687e+06
paarl_se-b0,bench_region_interval_cycles,1536
paarl_se-b0,cell_area_um2,1.37663e+06
paarl_se-b0,core_area_um2,6.12181e+06
paarl_se-b0,die_area_um2,6.12181e+06
paarl_se-b0,excepted_endpoints,46
paarl_se-b0,exceptions,10
paarl_se-b0,hold_slack_ns,0.057786
paarl_se-b0,max_delays_ns,28.845
paarl_se-b0,period_ns,9.615
paarl_se-b0,power_mw,315.31
paarl_se-b0,setup_slack_ns,0.080046
paarl_se-b0,synth_cells,110939
paarl_se-b0,timed_endpoints,101346
paarl_se-b0,wire_length_um,4.98253e+06
paarl_se_c0,bench_region_interval_cycles,1536
paarl_se_c0,cell_area_um2,1.40356e+06
paarl_se_c0,core_area_um2,6.12181e+06
paarl_se_c0,die_area_um2,6.12181e+06
paarl_se_c0,excepted_endpoints,42
paarl_se_c0,exceptions,10
paarl_se_c0,hold_slack_ns,0.083719
paarl_se_c0,max_delays_ns,28.845
paarl_se_c0,period_ns,9.615
paarl_se_c0,power_mw,246.984
paarl_se_c0,setup_slack_ns,0.165786
paarl_se_c0,synth_cells,119834
paarl_se_c0,timed_endpoints,95156
paarl_se_c0,wire_length_um,5.39982e+06
paarl_se_d0,bench_region_interval_cycles,1536
paarl_se_d0,cell_area_um2,1.51464e+06
paarl_se_d0,core_area_um2,6.38032e+06
paarl_se_d0,die_area_um2,6.38032e+06
paarl_se_d0,excepted_endpoints,44
paarl_se_d0,exceptions,10
paarl_se_d0,hold_slack_ns,0.032025
paarl_se_d0,max_delays_ns,24
paarl_se_d0,period_ns,8
paarl_se_d0,power_mw,303.772
paarl_se_d0,setup_slack_ns,0.026193
paarl_se_d0,synth_cells,125735
paarl_se_d0,timed_endpoints,104561
paarl_se_d0,wire_length_um,5.59161e+06
