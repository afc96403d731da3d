name,figure,value
ofu,bench_row_cycles,1042
ofu,cell_area_um2,511586
ofu,core_area_um2,3.5621e+06
ofu,die_area_um2,3.64492e+06
ofu,excepted_endpoints,9528
ofu,exceptions,10
ofu,hold_slack_ns,0.021515
ofu,max_delays_ns,11.1
ofu,period_ns,12.86
ofu,power_mw,109.765
ofu,setup_slack_ns,1.4815
ofu,synth_cells,24604
ofu,timed_endpoints,47644
ofu,wire_length_um,2.20639e+06
ofu_72fps,bench_row_cycles,1070
ofu_72fps,cell_area_um2,511586
ofu_72fps,core_area_um2,3.5621e+06
ofu_72fps,die_area_um2,3.64492e+06
ofu_72fps,excepted_endpoints,9528
ofu_72fps,exceptions,10
ofu_72fps,hold_slack_ns,0.021515
ofu_72fps,max_delays_ns,10.3
ofu_72fps,period_ns,10.716
ofu_72fps,power_mw,130.554
ofu_72fps,setup_slack_ns,1.33275
ofu_72fps,synth_cells,24604
ofu_72fps,timed_endpoints,47644
ofu_72fps,wire_length_um,2.20639e+06
ofu_sq,bench_row_cycles,1042
ofu_sq,cell_area_um2,518784
ofu_sq,core_area_um2,3.55645e+06
ofu_sq,die_area_um2,3.63605e+06
ofu_sq,excepted_endpoints,9644
ofu_sq,exceptions,10
ofu_sq,hold_slack_ns,0.022026
ofu_sq,max_delays_ns,11.1
ofu_sq,period_ns,12.86
ofu_sq,power_mw,110.367
ofu_sq,setup_slack_ns,1.46591
ofu_sq,synth_cells,24604
ofu_sq,timed_endpoints,47706
ofu_sq,wire_length_um,2.31536e+06
ofu_sq_72fps,bench_row_cycles,1070
ofu_sq_72fps,cell_area_um2,518784
ofu_sq_72fps,core_area_um2,3.55645e+06
ofu_sq_72fps,die_area_um2,3.63605e+06
ofu_sq_72fps,excepted_endpoints,9644
ofu_sq_72fps,exceptions,10
ofu_sq_72fps,hold_slack_ns,0.022026
ofu_sq_72fps,max_delays_ns,10.3
ofu_sq_72fps,period_ns,10.716
ofu_sq_72fps,power_mw,131.3
ofu_sq_72fps,setup_slack_ns,1.41374
ofu_sq_72fps,synth_cells,24604
ofu_sq_72fps,timed_endpoints,47706
ofu_sq_72fps,wire_length_um,2.31536e+06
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
