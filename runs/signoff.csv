name,figure,value
wfp_chip,bench_dropped_shots,0
wfp_chip,bench_peak_capture_busy_pct,5.12
wfp_chip,bench_peak_core_idle_pct,21.46
wfp_chip,bench_peak_drain_busy_pct,3.04
wfp_chip,bench_peak_fit_busy_pct,68.18
wfp_chip,bench_peak_from_ns,515181
wfp_chip,bench_peak_shots,20
wfp_chip,bench_peak_to_ns,2.51518e+06
wfp_chip,bench_shot_cycles,8182
wfp_chip,cell_area_um2,1.63315e+06
wfp_chip,core_area_um2,3.91624e+06
wfp_chip,die_area_um2,7.2954e+06
wfp_chip,excepted_endpoints,1955
wfp_chip,exceptions,28
wfp_chip,hold_slack_ns,0.02212
wfp_chip,max_delays_ns,58.333
wfp_chip,period_ns,8.333
wfp_chip,power_mw,123.315
wfp_chip,setup_slack_ns,0.215866
wfp_chip,synth_cells,180584
wfp_chip,timed_endpoints,80395
wfp_chip,wire_length_um,5.00775e+06
