name,figure,value
qinling_sxr,bench_events_per_cycle,15.19
qinling_sxr,cell_area_um2,4544.85
qinling_sxr,core_area_um2,48705.7
qinling_sxr,die_area_um2,48836.1
qinling_sxr,excepted_endpoints,4715
qinling_sxr,exceptions,21
qinling_sxr,hold_slack_ns,0.005075
qinling_sxr,max_delays_ns,16.9372
qinling_sxr,period_ns,0.9372
qinling_sxr,power_mw,188.01
qinling_sxr,setup_slack_ns,-0.005573
qinling_sxr,synth_cells,22999
qinling_sxr,timed_endpoints,24150
qinling_sxr,wire_length_um,338987
qinling_sxr_eco,bench_events_per_cycle,15.19
qinling_sxr_eco,cell_area_um2,4544.85
qinling_sxr_eco,core_area_um2,48705.7
qinling_sxr_eco,die_area_um2,48836.1
qinling_sxr_eco,excepted_endpoints,4715
qinling_sxr_eco,exceptions,21
qinling_sxr_eco,hold_slack_ns,0.005075
qinling_sxr_eco,max_delays_ns,16.9372
qinling_sxr_eco,period_ns,0.9372
qinling_sxr_eco,power_mw,188.011
qinling_sxr_eco,setup_slack_ns,-0.035005
qinling_sxr_eco,synth_cells,22999
qinling_sxr_eco,timed_endpoints,24150
qinling_sxr_eco,wire_length_um,343602
sxr_slice,bench_events_per_cycle,15.19
sxr_slice,cell_area_um2,1530.8
sxr_slice,core_area_um2,8626.69
sxr_slice,die_area_um2,9032.6
sxr_slice,excepted_endpoints,0
sxr_slice,exceptions,4
sxr_slice,hold_slack_ns,0.01267
sxr_slice,period_ns,0.9372
sxr_slice,power_mw,41.9359
sxr_slice,setup_slack_ns,0.069121
sxr_slice,synth_cells,10521
sxr_slice,timed_endpoints,7372
sxr_slice,wire_length_um,77069.3
