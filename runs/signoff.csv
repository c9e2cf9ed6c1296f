name,figure,value
sparrow_rrs,bench_cycles,28072
sparrow_rrs,bench_requests_per_kcycle,999
sparrow_rrs,cell_area_um2,13505.4
sparrow_rrs,core_area_um2,68930
sparrow_rrs,die_area_um2,70073.7
sparrow_rrs,excepted_endpoints,2088
sparrow_rrs,exceptions,15
sparrow_rrs,hold_slack_ns,0.004923
sparrow_rrs,max_delays_ns,1
sparrow_rrs,period_ns,1
sparrow_rrs,power_mw,55.9944
sparrow_rrs,setup_slack_ns,0.020156
sparrow_rrs,synth_cells,88564
sparrow_rrs,timed_endpoints,95342
sparrow_rrs,wire_length_um,984672
sparrow_rrs_eco,bench_cycles,28072
sparrow_rrs_eco,bench_requests_per_kcycle,999
sparrow_rrs_eco,cell_area_um2,13510.3
sparrow_rrs_eco,core_area_um2,68930
sparrow_rrs_eco,die_area_um2,70073.7
sparrow_rrs_eco,excepted_endpoints,2088
sparrow_rrs_eco,exceptions,15
sparrow_rrs_eco,hold_slack_ns,0.004748
sparrow_rrs_eco,ir_before_pct,2.04557
sparrow_rrs_eco,ir_drop_125_pct,1.95929
sparrow_rrs_eco,ir_gain_pct,0.597679
sparrow_rrs_eco,max_delays_ns,1
sparrow_rrs_eco,period_ns,1
sparrow_rrs_eco,power_mw,56.0616
sparrow_rrs_eco,setup_slack_ns,0.001298
sparrow_rrs_eco,synth_cells,88564
sparrow_rrs_eco,timed_endpoints,95342
sparrow_rrs_eco,wire_length_um,984914
