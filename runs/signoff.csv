name,figure,value
ofu,bench_row_cycles,1042
ofu,cell_area_um2,498294
ofu,core_area_um2,3.53123e+06
ofu,die_area_um2,3.61355e+06
ofu,excepted_endpoints,9552
ofu,exceptions,10
ofu,hold_slack_ns,0.064439
ofu,max_delays_ns,11.1
ofu,period_ns,12.86
ofu,power_mw,108.923
ofu,setup_slack_ns,0.992664
ofu,synth_cells,24749
ofu,timed_endpoints,47522
ofu,wire_length_um,2.2499e+06
ofu_72fps,bench_row_cycles,1070
ofu_72fps,cell_area_um2,498294
ofu_72fps,core_area_um2,3.53123e+06
ofu_72fps,die_area_um2,3.61355e+06
ofu_72fps,excepted_endpoints,9552
ofu_72fps,exceptions,10
ofu_72fps,hold_slack_ns,0.064439
ofu_72fps,max_delays_ns,10.3
ofu_72fps,period_ns,10.716
ofu_72fps,power_mw,129.495
ofu_72fps,setup_slack_ns,0.992664
ofu_72fps,synth_cells,24749
ofu_72fps,timed_endpoints,47522
ofu_72fps,wire_length_um,2.2499e+06
ofu_zero_rule,bench_row_cycles,1042
ofu_zero_rule,cell_area_um2,494365
ofu_zero_rule,core_area_um2,3.52474e+06
ofu_zero_rule,die_area_um2,3.607e+06
ofu_zero_rule,excepted_endpoints,9516
ofu_zero_rule,exceptions,10
ofu_zero_rule,hold_slack_ns,0.034777
ofu_zero_rule,max_delays_ns,11.1
ofu_zero_rule,period_ns,12.86
ofu_zero_rule,power_mw,129.575
ofu_zero_rule,setup_slack_ns,1.33778
ofu_zero_rule,synth_cells,23523
ofu_zero_rule,timed_endpoints,47378
ofu_zero_rule,wire_length_um,2.18276e+06
