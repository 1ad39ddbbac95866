name,figure,value
fwt,bench_offset_cycles,7
fwt,bench_rearm_samples_in_read,159
fwt,bench_refresh_cycles,24152
fwt,cell_area_um2,1.50465e+06
fwt,core_area_um2,7.58451e+06
fwt,die_area_um2,7.75547e+06
fwt,excepted_endpoints,396
fwt,exceptions,11
fwt,hold_slack_ns,0.066055
fwt,max_delays_ns,9.009
fwt,period_ns,9.009
fwt,power_mw,87.5388
fwt,setup_slack_ns,1.28728
fwt,synth_cells,62591
fwt,timed_endpoints,92107
fwt,wire_length_um,5.59092e+06
fwt_metal_fix,bench_offset_cycles,7
fwt_metal_fix,bench_rearm_samples_in_read,159
fwt_metal_fix,bench_refresh_cycles,24152
fwt_metal_fix,cell_area_um2,1.47974e+06
fwt_metal_fix,core_area_um2,7.58451e+06
fwt_metal_fix,die_area_um2,7.75547e+06
fwt_metal_fix,excepted_endpoints,416
fwt_metal_fix,exceptions,11
fwt_metal_fix,hold_slack_ns,0.081672
fwt_metal_fix,max_delays_ns,9.009
fwt_metal_fix,period_ns,9.009
fwt_metal_fix,power_mw,87.6273
fwt_metal_fix,setup_slack_ns,1.30053
fwt_metal_fix,synth_cells,61925
fwt_metal_fix,timed_endpoints,90727
fwt_metal_fix,wire_length_um,5.56743e+06
