name,figure,value
grado_dpd,bench_forward_latency_cycles,8
grado_dpd,bench_forward_samples_per_cycle,1
grado_dpd,bench_update_cycles,235
grado_dpd,cell_area_um2,13375.1
grado_dpd,core_area_um2,25419.9
grado_dpd,die_area_um2,26899.1
grado_dpd,excepted_endpoints,342
grado_dpd,exceptions,9
grado_dpd,hold_slack_ns,0.0031
grado_dpd,max_delays_ns,0.941
grado_dpd,period_ns,0.941
grado_dpd,power_mw,76.5585
grado_dpd,setup_slack_ns,0.015231
grado_dpd,synth_cells,81184
grado_dpd,timed_endpoints,51343
grado_dpd,wire_length_um,549177
