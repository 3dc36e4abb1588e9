name,figure,value
corr_slice,bench_rate_pct,99.1
corr_slice,cell_area_um2,2806.75
corr_slice,core_area_um2,10040.3
corr_slice,die_area_um2,10982.1
corr_slice,excepted_endpoints,0
corr_slice,exceptions,4
corr_slice,hold_slack_ns,0.001561
corr_slice,period_ns,1
corr_slice,power_mw,18.9741
corr_slice,setup_slack_ns,0.013767
corr_slice,synth_cells,15220
corr_slice,timed_endpoints,10190
corr_slice,wire_length_um,186339
shannon_corr,bench_rate_pct,99.1
shannon_corr,cell_area_um2,10846.5
shannon_corr,core_area_um2,113752
shannon_corr,die_area_um2,115214
shannon_corr,excepted_endpoints,0
shannon_corr,exceptions,4
shannon_corr,hold_slack_ns,0.008825
shannon_corr,period_ns,1
shannon_corr,power_mw,186.898
shannon_corr,setup_slack_ns,0.012916
shannon_corr,synth_cells,49474
shannon_corr,timed_endpoints,81460
shannon_corr,wire_length_um,1.13121e+06
