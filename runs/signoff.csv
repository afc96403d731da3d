name,figure,value
ofu,bench_row_cycles,1042
ofu,cell_area_um2,494134
ofu,core_area_um2,3.52474e+06
ofu,die_area_um2,3.607e+06
ofu,excepted_endpoints,9514
ofu,exceptions,10
ofu,hold_slack_ns,0.034645
ofu,max_delays_ns,11.1
ofu,period_ns,12.86
ofu,power_mw,129.567
ofu,setup_slack_ns,1.33778
ofu,synth_cells,23479
ofu,timed_endpoints,47372
ofu,wire_length_um,2.17654e+06
