name,figure,value
ofu,bench_row_cycles,1042
ofu,cell_area_um2,507748
ofu,core_area_um2,3.56278e+06
ofu,die_area_um2,3.64561e+06
ofu,excepted_endpoints,9590
ofu,exceptions,10
ofu,hold_slack_ns,0.069827
ofu,max_delays_ns,11.1
ofu,period_ns,12.86
ofu,power_mw,109.079
ofu,setup_slack_ns,1.12252
ofu,synth_cells,24749
ofu,timed_endpoints,47665
ofu,wire_length_um,2.18467e+06
ofu_72fps,bench_row_cycles,1070
ofu_72fps,cell_area_um2,507748
ofu_72fps,core_area_um2,3.56278e+06
ofu_72fps,die_area_um2,3.64561e+06
ofu_72fps,excepted_endpoints,9590
ofu_72fps,exceptions,10
ofu_72fps,hold_slack_ns,0.069827
ofu_72fps,max_delays_ns,10.3
ofu_72fps,period_ns,10.716
ofu_72fps,power_mw,129.683
ofu_72fps,setup_slack_ns,1.08917
ofu_72fps,synth_cells,24749
ofu_72fps,timed_endpoints,47665
ofu_72fps,wire_length_um,2.18467e+06
ofu_72fps_refine_off,bench_row_cycles,1070
ofu_72fps_refine_off,cell_area_um2,507748
ofu_72fps_refine_off,core_area_um2,3.56278e+06
ofu_72fps_refine_off,die_area_um2,3.64561e+06
ofu_72fps_refine_off,excepted_endpoints,9592
ofu_72fps_refine_off,exceptions,10
ofu_72fps_refine_off,hold_slack_ns,0.069826
ofu_72fps_refine_off,max_delays_ns,10.3
ofu_72fps_refine_off,period_ns,10.716
ofu_72fps_refine_off,power_mw,129.69
ofu_72fps_refine_off,setup_slack_ns,1.08719
ofu_72fps_refine_off,synth_cells,24660
ofu_72fps_refine_off,timed_endpoints,47669
ofu_72fps_refine_off,wire_length_um,2.188e+06
ofu_refine_off,bench_row_cycles,1042
ofu_refine_off,cell_area_um2,507748
ofu_refine_off,core_area_um2,3.56278e+06
ofu_refine_off,die_area_um2,3.64561e+06
ofu_refine_off,excepted_endpoints,9592
ofu_refine_off,exceptions,10
ofu_refine_off,hold_slack_ns,0.069826
ofu_refine_off,max_delays_ns,11.1
ofu_refine_off,period_ns,12.86
ofu_refine_off,power_mw,109.086
ofu_refine_off,setup_slack_ns,1.12252
ofu_refine_off,synth_cells,24660
ofu_refine_off,timed_endpoints,47669
ofu_refine_off,wire_length_um,2.188e+06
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
