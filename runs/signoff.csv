name,figure,value
ofu,bench_row_cycles,1042
ofu,cell_area_um2,507188
ofu,core_area_um2,3.59835e+06
ofu,die_area_um2,3.68133e+06
ofu,excepted_endpoints,9688
ofu,exceptions,10
ofu,hold_slack_ns,0.09286
ofu,max_delays_ns,11.1
ofu,period_ns,12.86
ofu,power_mw,129.961
ofu,setup_slack_ns,1.52453
ofu,synth_cells,23817
ofu,timed_endpoints,48076
ofu,wire_length_um,2.35127e+06
