name,figure,value
hst_slice,bench_hits_per_kcycle,1000
hst_slice,bench_hits_per_kcycle_frame,505
hst_slice,bench_report_cycles,1160
hst_slice,cell_area_um2,296034
hst_slice,core_area_um2,1.00332e+06
hst_slice,die_area_um2,1.04786e+06
hst_slice,excepted_endpoints,0
hst_slice,exceptions,3
hst_slice,hold_slack_ns,-0.009356
hst_slice,period_ns,7.272
hst_slice,power_mw,19.8851
hst_slice,setup_slack_ns,0.292663
hst_slice,synth_cells,18015
hst_slice,timed_endpoints,9743
hst_slice,wire_length_um,975534
hst_top,bench_hits_per_kcycle,1000
hst_top,bench_hits_per_kcycle_frame,505
hst_top,bench_report_cycles,1160
hst_top,cell_area_um2,499776
hst_top,core_area_um2,5.27648e+06
hst_top,die_area_um2,5.39181e+06
hst_top,excepted_endpoints,4746
hst_top,exceptions,20
hst_top,hold_slack_ns,0.043917
hst_top,max_delays_ns,7.272
hst_top,period_ns,7.272
hst_top,power_mw,103.184
hst_top,setup_slack_ns,-6.62351
hst_top,synth_cells,18413
hst_top,timed_endpoints,35895
hst_top,wire_length_um,1.81384e+06
