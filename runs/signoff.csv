name,figure,value
yamba_acq,bench_bin_cycles,11955
yamba_acq,bench_idle_end_ns,150721
yamba_acq,bench_idle_start_ns,721
yamba_acq,bench_search_cycles,78508
yamba_acq,bench_search_end_ns,7.07329e+06
yamba_acq,bench_search_start_ns,6.11407e+06
yamba_acq,cell_area_um2,361165
yamba_acq,core_area_um2,5.78359e+06
yamba_acq,die_area_um2,5.8871e+06
yamba_acq,die_aspect_ratio,1.39595
yamba_acq,excepted_endpoints,3174
yamba_acq,exceptions,21
yamba_acq,hold_slack_ns,0.05151
yamba_acq,max_delays_ns,118.85
yamba_acq,period_ns,12.218
yamba_acq,power_mw,76.4035
yamba_acq,setup_slack_ns,0.162082
yamba_acq,synth_cells,36897
yamba_acq,timed_endpoints,20782
yamba_acq,wire_length_um,2.80106e+06
yamba_acq_eco,bench_bin_cycles,11955
yamba_acq_eco,bench_idle_end_ns,150721
yamba_acq_eco,bench_idle_start_ns,721
yamba_acq_eco,bench_search_cycles,78508
yamba_acq_eco,bench_search_end_ns,7.07329e+06
yamba_acq_eco,bench_search_start_ns,6.11407e+06
yamba_acq_eco,cell_area_um2,379693
yamba_acq_eco,core_area_um2,5.78359e+06
yamba_acq_eco,die_area_um2,5.8871e+06
yamba_acq_eco,die_aspect_ratio,1.39595
yamba_acq_eco,excepted_endpoints,3188
yamba_acq_eco,exceptions,21
yamba_acq_eco,hold_slack_ns,0.04369
yamba_acq_eco,max_delays_ns,118.85
yamba_acq_eco,period_ns,12.218
yamba_acq_eco,power_mw,77.3145
yamba_acq_eco,setup_slack_ns,0.131959
yamba_acq_eco,synth_cells,36897
yamba_acq_eco,timed_endpoints,20786
yamba_acq_eco,wire_length_um,2.81986e+06
