name,figure,value
hst_slice,bench_hits_per_kcycle,1000
hst_slice,bench_hits_per_kcycle_frame,505
hst_slice,bench_report_cycles,1165
hst_slice,cell_area_um2,301013
hst_slice,core_area_um2,1.00994e+06
hst_slice,die_area_um2,1.05464e+06
hst_slice,excepted_endpoints,0
hst_slice,exceptions,3
hst_slice,hold_slack_ns,0.045173
hst_slice,period_ns,7.272
hst_slice,power_mw,19.792
hst_slice,setup_slack_ns,0.689927
hst_slice,synth_cells,18015
hst_slice,timed_endpoints,9743
hst_slice,wire_length_um,933318
hst_slice_150,bench_hits_per_kcycle,1000
hst_slice_150,bench_hits_per_kcycle_frame,505
hst_slice_150,bench_report_cycles,1165
hst_slice_150,cell_area_um2,301013
hst_slice_150,core_area_um2,1.00994e+06
hst_slice_150,die_area_um2,1.05464e+06
hst_slice_150,excepted_endpoints,0
hst_slice_150,exceptions,3
hst_slice_150,hold_slack_ns,0.045173
hst_slice_150,period_ns,6.666
hst_slice_150,power_mw,21.482
hst_slice_150,setup_slack_ns,0.083928
hst_slice_150,synth_cells,18015
hst_slice_150,timed_endpoints,9743
hst_slice_150,wire_length_um,933318
hst_top,bench_hits_per_kcycle,1000
hst_top,bench_hits_per_kcycle_frame,505
hst_top,bench_report_cycles,1165
hst_top,cell_area_um2,543995
hst_top,core_area_um2,5.39043e+06
hst_top,die_area_um2,5.50847e+06
hst_top,excepted_endpoints,4766
hst_top,exceptions,20
hst_top,hold_slack_ns,0.044637
hst_top,max_delays_ns,7.272
hst_top,period_ns,7.272
hst_top,power_mw,106.455
hst_top,setup_slack_ns,0.659996
hst_top,synth_cells,21261
hst_top,timed_endpoints,41227
hst_top,wire_length_um,2.10787e+06
hst_top_150,bench_hits_per_kcycle,1000
hst_top_150,bench_hits_per_kcycle_frame,505
hst_top_150,bench_report_cycles,1165
hst_top_150,cell_area_um2,543995
hst_top_150,core_area_um2,5.39043e+06
hst_top_150,die_area_um2,5.50847e+06
hst_top_150,excepted_endpoints,4766
hst_top_150,exceptions,20
hst_top_150,hold_slack_ns,0.044637
hst_top_150,max_delays_ns,6.666
hst_top_150,period_ns,6.666
hst_top_150,power_mw,115.737
hst_top_150,setup_slack_ns,0.053995
hst_top_150,synth_cells,21261
hst_top_150,timed_endpoints,41227
hst_top_150,wire_length_um,2.10787e+06
hst_top_eco,bench_hits_per_kcycle,1000
hst_top_eco,bench_hits_per_kcycle_frame,505
hst_top_eco,bench_report_cycles,1160
hst_top_eco,cell_area_um2,501629
hst_top_eco,core_area_um2,5.39043e+06
hst_top_eco,die_area_um2,5.50847e+06
hst_top_eco,excepted_endpoints,4764
hst_top_eco,exceptions,20
hst_top_eco,hold_slack_ns,0.057224
hst_top_eco,max_delays_ns,7.272
hst_top_eco,period_ns,7.272
hst_top_eco,power_mw,100.521
hst_top_eco,setup_slack_ns,0.341027
hst_top_eco,synth_cells,19625
hst_top_eco,timed_endpoints,36411
hst_top_eco,wire_length_um,1.9297e+06
