name,figure,value
wfp_chip,bench_dropped_shots,0
wfp_chip,bench_shot_cycles,8182
wfp_chip,cell_area_um2,1.51163e+06
wfp_chip,core_area_um2,3.91624e+06
wfp_chip,die_area_um2,7.2954e+06
wfp_chip,excepted_endpoints,2178
wfp_chip,exceptions,24
wfp_chip,hold_slack_ns,-2.60486
wfp_chip,max_delays_ns,58.333
wfp_chip,period_ns,8.333
wfp_chip,power_mw,121.796
wfp_chip,setup_slack_ns,-3.94247
wfp_chip,synth_cells,173080
wfp_chip,timed_endpoints,75176
wfp_chip,wire_length_um,4.8121e+06
