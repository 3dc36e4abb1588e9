name,figure,value
corr_slice,bench_rate_pct,99.1
corr_slice,cell_area_um2,2890.76
corr_slice,core_area_um2,10040.3
corr_slice,die_area_um2,10982.1
corr_slice,excepted_endpoints,0
corr_slice,exceptions,4
corr_slice,hold_slack_ns,0.007118
corr_slice,period_ns,1
corr_slice,power_mw,19.4039
corr_slice,setup_slack_ns,0.077752
corr_slice,synth_cells,15220
corr_slice,timed_endpoints,10190
corr_slice,wire_length_um,195562
