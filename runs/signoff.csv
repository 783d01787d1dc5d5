name,figure,value
butterwort_tr,bench_bit_errors,0
butterwort_tr,bench_channel_mbps,209.3
butterwort_tr,cell_area_um2,470185
butterwort_tr,core_area_um2,1.92853e+06
butterwort_tr,die_area_um2,1.99375e+06
butterwort_tr,excepted_endpoints,7538
butterwort_tr,exceptions,20
butterwort_tr,hold_slack_ns,0.121366
butterwort_tr,max_delays_ns,68.695
butterwort_tr,multicycles,3
butterwort_tr,period_ns,8.695
butterwort_tr,power_mw,22.5999
butterwort_tr,setup_slack_ns,2.13822
butterwort_tr,synth_cells,24671
butterwort_tr,timed_endpoints,20090
butterwort_tr,wire_length_um,1.49339e+06
butterwort_tr_140,bench_bit_errors,0
butterwort_tr_140,bench_channel_mbps,254.81
butterwort_tr_140,cell_area_um2,470185
butterwort_tr_140,core_area_um2,1.92853e+06
butterwort_tr_140,die_area_um2,1.99375e+06
butterwort_tr_140,excepted_endpoints,7538
butterwort_tr_140,exceptions,20
butterwort_tr_140,hold_slack_ns,0.121366
butterwort_tr_140,max_delays_ns,67.142
butterwort_tr_140,multicycles,3
butterwort_tr_140,period_ns,7.142
butterwort_tr_140,power_mw,26.7351
butterwort_tr_140,setup_slack_ns,0.585225
butterwort_tr_140,synth_cells,24671
butterwort_tr_140,timed_endpoints,20090
butterwort_tr_140,wire_length_um,1.49339e+06
butterwort_tr_compact,bench_bit_errors,0
butterwort_tr_compact,bench_channel_mbps,209.3
butterwort_tr_compact,cell_area_um2,478947
butterwort_tr_compact,core_area_um2,1.52794e+06
butterwort_tr_compact,die_area_um2,1.58605e+06
butterwort_tr_compact,excepted_endpoints,7530
butterwort_tr_compact,exceptions,20
butterwort_tr_compact,hold_slack_ns,0.1067
butterwort_tr_compact,max_delays_ns,68.695
butterwort_tr_compact,multicycles,3
butterwort_tr_compact,period_ns,8.695
butterwort_tr_compact,power_mw,26.6558
butterwort_tr_compact,setup_slack_ns,1.98506
butterwort_tr_compact,synth_cells,25998
butterwort_tr_compact,timed_endpoints,19887
butterwort_tr_compact,wire_length_um,1.39915e+06
butterwort_tr_compact_140,bench_bit_errors,0
butterwort_tr_compact_140,bench_channel_mbps,254.81
butterwort_tr_compact_140,cell_area_um2,478947
butterwort_tr_compact_140,core_area_um2,1.52794e+06
butterwort_tr_compact_140,die_area_um2,1.58605e+06
butterwort_tr_compact_140,excepted_endpoints,7530
butterwort_tr_compact_140,exceptions,20
butterwort_tr_compact_140,hold_slack_ns,0.1067
butterwort_tr_compact_140,max_delays_ns,67.142
butterwort_tr_compact_140,multicycles,3
butterwort_tr_compact_140,period_ns,7.142
butterwort_tr_compact_140,power_mw,31.6523
butterwort_tr_compact_140,setup_slack_ns,0.432058
butterwort_tr_compact_140,synth_cells,25998
butterwort_tr_compact_140,timed_endpoints,19887
butterwort_tr_compact_140,wire_length_um,1.39915e+06
butterwort_tr_eco,bench_bit_errors,0
butterwort_tr_eco,bench_channel_mbps,209.3
butterwort_tr_eco,cell_area_um2,448258
butterwort_tr_eco,core_area_um2,1.92853e+06
butterwort_tr_eco,die_area_um2,1.99375e+06
butterwort_tr_eco,excepted_endpoints,6942
butterwort_tr_eco,exceptions,20
butterwort_tr_eco,hold_slack_ns,0.135772
butterwort_tr_eco,max_delays_ns,68.695
butterwort_tr_eco,multicycles,3
butterwort_tr_eco,period_ns,8.695
butterwort_tr_eco,power_mw,25.1309
butterwort_tr_eco,setup_slack_ns,1.94383
butterwort_tr_eco,synth_cells,24606
butterwort_tr_eco,timed_endpoints,18750
butterwort_tr_eco,wire_length_um,1.42995e+06
butterwort_tr_eco_140,bench_bit_errors,0
butterwort_tr_eco_140,bench_channel_mbps,254.81
butterwort_tr_eco_140,cell_area_um2,448258
butterwort_tr_eco_140,core_area_um2,1.92853e+06
butterwort_tr_eco_140,die_area_um2,1.99375e+06
butterwort_tr_eco_140,excepted_endpoints,6942
butterwort_tr_eco_140,exceptions,20
butterwort_tr_eco_140,hold_slack_ns,0.135772
butterwort_tr_eco_140,max_delays_ns,67.142
butterwort_tr_eco_140,multicycles,3
butterwort_tr_eco_140,period_ns,7.142
butterwort_tr_eco_140,power_mw,29.7972
butterwort_tr_eco_140,setup_slack_ns,0.390827
butterwort_tr_eco_140,synth_cells,24606
butterwort_tr_eco_140,timed_endpoints,18750
butterwort_tr_eco_140,wire_length_um,1.42995e+06
butterwort_tr_metal,bench_bit_errors,0
butterwort_tr_metal,bench_channel_mbps,209.3
butterwort_tr_metal,cell_area_um2,461836
butterwort_tr_metal,core_area_um2,1.92853e+06
butterwort_tr_metal,die_area_um2,1.99375e+06
butterwort_tr_metal,excepted_endpoints,7140
butterwort_tr_metal,exceptions,20
butterwort_tr_metal,hold_slack_ns,0.110942
butterwort_tr_metal,max_delays_ns,68.695
butterwort_tr_metal,multicycles,3
butterwort_tr_metal,period_ns,8.695
butterwort_tr_metal,power_mw,26.0123
butterwort_tr_metal,setup_slack_ns,1.95099
butterwort_tr_metal,synth_cells,24664
butterwort_tr_metal,timed_endpoints,19141
butterwort_tr_metal,wire_length_um,1.43012e+06
butterwort_tr_metal_140,bench_bit_errors,0
butterwort_tr_metal_140,bench_channel_mbps,254.81
butterwort_tr_metal_140,cell_area_um2,461836
butterwort_tr_metal_140,core_area_um2,1.92853e+06
butterwort_tr_metal_140,die_area_um2,1.99375e+06
butterwort_tr_metal_140,excepted_endpoints,7140
butterwort_tr_metal_140,exceptions,20
butterwort_tr_metal_140,hold_slack_ns,0.110942
butterwort_tr_metal_140,max_delays_ns,67.142
butterwort_tr_metal_140,multicycles,3
butterwort_tr_metal_140,period_ns,7.142
butterwort_tr_metal_140,power_mw,30.8628
butterwort_tr_metal_140,setup_slack_ns,0.397988
butterwort_tr_metal_140,synth_cells,24664
butterwort_tr_metal_140,timed_endpoints,19141
butterwort_tr_metal_140,wire_length_um,1.43012e+06
butterwort_tr_twomacro,bench_bit_errors,0
butterwort_tr_twomacro,bench_channel_mbps,209.3
butterwort_tr_twomacro,cell_area_um2,469012
butterwort_tr_twomacro,core_area_um2,1.77823e+06
butterwort_tr_twomacro,die_area_um2,1.84088e+06
butterwort_tr_twomacro,excepted_endpoints,7550
butterwort_tr_twomacro,exceptions,20
butterwort_tr_twomacro,hold_slack_ns,0.105924
butterwort_tr_twomacro,max_delays_ns,68.695
butterwort_tr_twomacro,multicycles,3
butterwort_tr_twomacro,period_ns,8.695
butterwort_tr_twomacro,power_mw,25.6909
butterwort_tr_twomacro,setup_slack_ns,1.27958
butterwort_tr_twomacro,synth_cells,25710
butterwort_tr_twomacro,timed_endpoints,19642
butterwort_tr_twomacro,wire_length_um,1.24444e+06
