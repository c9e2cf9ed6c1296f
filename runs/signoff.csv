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
