name,figure,value
ofu,bench_row_cycles,1042
ofu,cell_area_um2,504749
ofu,core_area_um2,3.55272e+06
ofu,die_area_um2,3.63531e+06
ofu,excepted_endpoints,9444
ofu,exceptions,10
ofu,hold_slack_ns,0.107664
ofu,max_delays_ns,11.1
ofu,period_ns,12.86
ofu,power_mw,129.029
ofu,setup_slack_ns,1.01249
ofu,synth_cells,23479
ofu,timed_endpoints,47337
ofu,wire_length_um,2.19057e+06
