name,figure,value
rcs,bench_completions_per_kcycle,3998
rcs,bench_release_latency_cycles,11
rcs,cell_area_um2,7104.67
rcs,core_area_um2,22881.4
rcs,die_area_um2,24245.7
rcs,excepted_endpoints,5338
rcs,exceptions,20
rcs,hold_slack_ns,0.009217
rcs,max_delays_ns,1.111
rcs,period_ns,1.111
rcs,power_mw,176.162
rcs,setup_slack_ns,0.132334
rcs,synth_cells,42339
rcs,timed_endpoints,39256
rcs,wire_length_um,298243
