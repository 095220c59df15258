name,figure,value
fit_lane,bench_lane_cycles_per_pixel,4170
fit_lane,cell_area_um2,682913
fit_lane,core_area_um2,1.20513e+06
fit_lane,die_area_um2,1.25611e+06
fit_lane,excepted_endpoints,0
fit_lane,exceptions,6
fit_lane,hold_slack_ns,0.135639
fit_lane,period_ns,7.35
fit_lane,power_mw,51.599
fit_lane,setup_slack_ns,0.357845
fit_lane,synth_cells,35865
fit_lane,timed_endpoints,40470
fit_lane,wire_length_um,1.75883e+06
karlo_tfm,bench_lane_cycles_per_pixel,4170
karlo_tfm,cell_area_um2,215984
karlo_tfm,core_area_um2,7.04861e+06
karlo_tfm,die_area_um2,7.25896e+06
karlo_tfm,excepted_endpoints,530
karlo_tfm,exceptions,10
karlo_tfm,hold_slack_ns,0.143451
karlo_tfm,max_delays_ns,7.35
karlo_tfm,period_ns,7.35
karlo_tfm,power_mw,215.809
karlo_tfm,setup_slack_ns,0.367237
karlo_tfm,synth_cells,6126
karlo_tfm,timed_endpoints,15023
karlo_tfm,wire_length_um,1.73733e+06
karlo_tfm_eco,bench_lane_cycles_per_pixel,4170
karlo_tfm_eco,cell_area_um2,223828
karlo_tfm_eco,core_area_um2,7.04861e+06
karlo_tfm_eco,die_area_um2,7.25896e+06
karlo_tfm_eco,excepted_endpoints,522
karlo_tfm_eco,exceptions,10
karlo_tfm_eco,hold_slack_ns,0.160313
karlo_tfm_eco,max_delays_ns,7.35
karlo_tfm_eco,period_ns,7.35
karlo_tfm_eco,power_mw,218.378
karlo_tfm_eco,setup_slack_ns,0.322169
karlo_tfm_eco,synth_cells,6105
karlo_tfm_eco,timed_endpoints,15220
karlo_tfm_eco,wire_length_um,1.82966e+06
