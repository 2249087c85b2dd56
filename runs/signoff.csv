name,figure,value
grado_dpd,bench_forward_latency_cycles,8
grado_dpd,bench_forward_samples_per_cycle,1
grado_dpd,bench_update_cycles,235
grado_dpd,cell_area_um2,12771
grado_dpd,core_area_um2,25462.6
grado_dpd,die_area_um2,26943.4
grado_dpd,excepted_endpoints,342
grado_dpd,exceptions,9
grado_dpd,hold_slack_ns,0.009891
grado_dpd,max_delays_ns,0.941
grado_dpd,period_ns,0.941
grado_dpd,power_mw,75.5517
grado_dpd,setup_slack_ns,0.019174
grado_dpd,synth_cells,81044
grado_dpd,timed_endpoints,51263
grado_dpd,wire_length_um,558856
grado_dpd_vt,bench_forward_latency_cycles,8
grado_dpd_vt,bench_forward_samples_per_cycle,1
grado_dpd_vt,bench_update_cycles,235
grado_dpd_vt,cell_area_um2,12771
grado_dpd_vt,core_area_um2,25462.6
grado_dpd_vt,die_area_um2,26943.4
grado_dpd_vt,excepted_endpoints,342
grado_dpd_vt,exceptions,9
grado_dpd_vt,hold_slack_ns,0.010898
grado_dpd_vt,max_delays_ns,0.941
grado_dpd_vt,period_ns,0.941
grado_dpd_vt,power_mw,74.7935
grado_dpd_vt,setup_slack_ns,0.020548
grado_dpd_vt,synth_cells,81044
grado_dpd_vt,timed_endpoints,51263
grado_dpd_vt,wire_length_um,558856
