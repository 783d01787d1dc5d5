name,figure,value
butterwort_tr,bench_bit_errors,0
butterwort_tr,bench_channel_mbps,209.3
butterwort_tr,cell_area_um2,449235
butterwort_tr,core_area_um2,1.92853e+06
butterwort_tr,die_area_um2,1.99375e+06
butterwort_tr,excepted_endpoints,7006
butterwort_tr,exceptions,18
butterwort_tr,hold_slack_ns,0.132029
butterwort_tr,max_delays_ns,68.695
butterwort_tr,period_ns,8.695
butterwort_tr,power_mw,25.246
butterwort_tr,setup_slack_ns,1.02919
butterwort_tr,synth_cells,24301
butterwort_tr,timed_endpoints,19194
butterwort_tr,wire_length_um,1.4193e+06
