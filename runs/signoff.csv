name,figure,value
rcs,bench_completions_per_kcycle,3998
rcs,bench_release_latency_cycles,11
rcs,cell_area_um2,7104.67
rcs,core_area_um2,22881.4
rcs,die_area_um2,24245.7
rcs,excepted_endpoints,5338
rcs,exceptions,20
rcs,hold_slack_ns,0.009376
rcs,max_delays_ns,1.111
rcs,period_ns,1.111
rcs,power_mw,175.178
rcs,setup_slack_ns,0.120298
rcs,synth_cells,42339
rcs,timed_endpoints,39256
rcs,wire_length_um,298243
rcs_1ghz,bench_completions_per_kcycle,3987
rcs_1ghz,bench_release_latency_cycles,11
rcs_1ghz,cell_area_um2,7361.82
rcs_1ghz,core_area_um2,22881.4
rcs_1ghz,die_area_um2,24245.7
rcs_1ghz,excepted_endpoints,5404
rcs_1ghz,exceptions,20
rcs_1ghz,hold_slack_ns,0.009059
rcs_1ghz,max_delays_ns,1
rcs_1ghz,period_ns,1
rcs_1ghz,power_mw,194.983
rcs_1ghz,setup_slack_ns,0.079557
rcs_1ghz,synth_cells,43487
rcs_1ghz,timed_endpoints,40057
rcs_1ghz,wire_length_um,318749
rcs_1ghz_at_900mhz,bench_completions_per_kcycle,3988
rcs_1ghz_at_900mhz,bench_release_latency_cycles,11
rcs_1ghz_at_900mhz,cell_area_um2,7361.82
rcs_1ghz_at_900mhz,core_area_um2,22881.4
rcs_1ghz_at_900mhz,die_area_um2,24245.7
rcs_1ghz_at_900mhz,excepted_endpoints,5404
rcs_1ghz_at_900mhz,exceptions,20
rcs_1ghz_at_900mhz,hold_slack_ns,0.009059
rcs_1ghz_at_900mhz,max_delays_ns,1.111
rcs_1ghz_at_900mhz,period_ns,1.111
rcs_1ghz_at_900mhz,power_mw,175.755
rcs_1ghz_at_900mhz,setup_slack_ns,0.135557
rcs_1ghz_at_900mhz,synth_cells,43487
rcs_1ghz_at_900mhz,timed_endpoints,40057
rcs_1ghz_at_900mhz,wire_length_um,318749
rcs_err_first,bench_completions_per_kcycle,3998
rcs_err_first,bench_release_latency_cycles,11
rcs_err_first,cell_area_um2,7238.43
rcs_err_first,core_area_um2,22881.4
rcs_err_first,die_area_um2,24245.7
rcs_err_first,excepted_endpoints,5402
rcs_err_first,exceptions,20
rcs_err_first,hold_slack_ns,0.004522
rcs_err_first,max_delays_ns,1.111
rcs_err_first,period_ns,1.111
rcs_err_first,power_mw,175.543
rcs_err_first,setup_slack_ns,0.116539
rcs_err_first,synth_cells,42936
rcs_err_first,timed_endpoints,40056
rcs_err_first,wire_length_um,319627
rcs_port_hold,bench_completions_per_kcycle,3998
rcs_port_hold,bench_release_latency_cycles,11
rcs_port_hold,cell_area_um2,7255.17
rcs_port_hold,core_area_um2,22881.4
rcs_port_hold,die_area_um2,24245.7
rcs_port_hold,excepted_endpoints,5402
rcs_port_hold,exceptions,20
rcs_port_hold,hold_slack_ns,0.004522
rcs_port_hold,max_delays_ns,1.111
rcs_port_hold,period_ns,1.111
rcs_port_hold,power_mw,175.494
rcs_port_hold,setup_slack_ns,0.116539
rcs_port_hold,synth_cells,42936
rcs_port_hold,timed_endpoints,40056
rcs_port_hold,wire_length_um,319933
