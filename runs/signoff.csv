name,figure,value
lme_slice,bench_candidate_rate,1.921
lme_slice,bench_candidate_rate_alternating,2
lme_slice,bench_latency_cycles,15
lme_slice,cell_area_um2,13138
lme_slice,core_area_um2,54430.2
lme_slice,die_area_um2,54430.2
lme_slice,excepted_endpoints,0
lme_slice,exceptions,2
lme_slice,hold_slack_ns,0.010853
lme_slice,period_ns,0.6667
lme_slice,power_mw,254.868
lme_slice,setup_slack_ns,0.002516
lme_slice,synth_cells,79770
lme_slice,timed_endpoints,68164
lme_slice,wire_length_um,800359
lme_slice_eco,bench_candidate_rate,1.921
lme_slice_eco,bench_candidate_rate_alternating,2
lme_slice_eco,bench_latency_cycles,15
lme_slice_eco,cell_area_um2,13185.2
lme_slice_eco,core_area_um2,54430.2
lme_slice_eco,die_area_um2,54430.2
lme_slice_eco,excepted_endpoints,0
lme_slice_eco,exceptions,2
lme_slice_eco,hold_slack_ns,0.010853
lme_slice_eco,period_ns,0.6667
lme_slice_eco,power_mw,254.994
lme_slice_eco,setup_slack_ns,0.002557
lme_slice_eco,synth_cells,77663
lme_slice_eco,timed_endpoints,68164
lme_slice_eco,wire_length_um,803894
monviso_lme,bench_bytes_per_cycle,32
monviso_lme,cell_area_um2,4987.42
monviso_lme,core_area_um2,249099
monviso_lme,die_area_um2,249876
monviso_lme,excepted_endpoints,640
monviso_lme,exceptions,14
monviso_lme,hold_slack_ns,0.009934
monviso_lme,max_delays_ns,0.6667
monviso_lme,period_ns,0.6667
monviso_lme,power_mw,1042.02
monviso_lme,setup_slack_ns,0.001141
monviso_lme,synth_cells,24464
monviso_lme,timed_endpoints,31276
monviso_lme,wire_length_um,339299
monviso_lme_eco,bench_bytes_per_cycle,32
monviso_lme_eco,cell_area_um2,4987.42
monviso_lme_eco,core_area_um2,249099
monviso_lme_eco,die_area_um2,249876
monviso_lme_eco,excepted_endpoints,640
monviso_lme_eco,exceptions,14
monviso_lme_eco,hold_slack_ns,0.009934
monviso_lme_eco,max_delays_ns,0.6667
monviso_lme_eco,period_ns,0.6667
monviso_lme_eco,power_mw,1042.5
monviso_lme_eco,setup_slack_ns,0.001141
monviso_lme_eco,synth_cells,24464
monviso_lme_eco,timed_endpoints,31276
monviso_lme_eco,wire_length_um,339299
