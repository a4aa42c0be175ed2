name,figure,value
evd,bench_iteration_cycles,345
evd,bench_lone_iteration_cycles,471
evd,bench_report_cycles,31866
evd,cell_area_um2,13235.3
evd,core_area_um2,51609.7
evd,die_area_um2,51760.2
evd,excepted_endpoints,400
evd,exceptions,14
evd,hold_slack_ns,0.009708
evd,max_delays_ns,1
evd,period_ns,1
evd,power_mw,64.8548
evd,setup_slack_ns,0.031532
evd,synth_cells,78770
evd,timed_endpoints,57988
evd,wire_length_um,661154
evd_1100,bench_iteration_cycles,345
evd_1100,bench_lone_iteration_cycles,471
evd_1100,bench_report_cycles,31866
evd_1100,cell_area_um2,13540.6
evd_1100,core_area_um2,51609.7
evd_1100,die_area_um2,51760.2
evd_1100,excepted_endpoints,400
evd_1100,exceptions,14
evd_1100,hold_slack_ns,0.01047
evd_1100,max_delays_ns,0.909
evd_1100,period_ns,0.909
evd_1100,power_mw,39.1249
evd_1100,setup_slack_ns,0.032223
evd_1100,synth_cells,81254
evd_1100,timed_endpoints,58010
evd_1100,wire_length_um,662714
evd_1100_lkg,bench_iteration_cycles,345
evd_1100_lkg,bench_lone_iteration_cycles,471
evd_1100_lkg,bench_report_cycles,31866
evd_1100_lkg,cell_area_um2,13540.6
evd_1100_lkg,core_area_um2,51609.7
evd_1100_lkg,die_area_um2,51760.2
evd_1100_lkg,excepted_endpoints,400
evd_1100_lkg,exceptions,14
evd_1100_lkg,hold_slack_ns,0.01047
evd_1100_lkg,max_delays_ns,0.909
evd_1100_lkg,period_ns,0.909
evd_1100_lkg,power_mw,38.8764
evd_1100_lkg,setup_slack_ns,0.01548
evd_1100_lkg,synth_cells,81254
evd_1100_lkg,timed_endpoints,58010
evd_1100_lkg,wire_length_um,662714
evd_1100_lkg_stager,bench_iteration_cycles,345
evd_1100_lkg_stager,bench_lone_iteration_cycles,471
evd_1100_lkg_stager,bench_report_cycles,31866
evd_1100_lkg_stager,cell_area_um2,13540.7
evd_1100_lkg_stager,core_area_um2,51609.7
evd_1100_lkg_stager,die_area_um2,51760.2
evd_1100_lkg_stager,excepted_endpoints,400
evd_1100_lkg_stager,exceptions,14
evd_1100_lkg_stager,hold_slack_ns,0.01047
evd_1100_lkg_stager,max_delays_ns,0.909
evd_1100_lkg_stager,period_ns,0.909
evd_1100_lkg_stager,power_mw,38.8764
evd_1100_lkg_stager,setup_slack_ns,0.01548
evd_1100_lkg_stager,synth_cells,81340
evd_1100_lkg_stager,timed_endpoints,58010
evd_1100_lkg_stager,wire_length_um,662724
evd_eco,bench_iteration_cycles,345
evd_eco,bench_lone_iteration_cycles,471
evd_eco,bench_report_cycles,31866
evd_eco,cell_area_um2,13240.7
evd_eco,core_area_um2,51609.7
evd_eco,die_area_um2,51760.2
evd_eco,excepted_endpoints,400
evd_eco,exceptions,14
evd_eco,hold_slack_ns,0.009725
evd_eco,max_delays_ns,1
evd_eco,period_ns,1
evd_eco,power_mw,37.1109
evd_eco,setup_slack_ns,0.031534
evd_eco,synth_cells,79550
evd_eco,timed_endpoints,58010
evd_eco,wire_length_um,662088
evd_spare,bench_iteration_cycles,345
evd_spare,bench_lone_iteration_cycles,471
evd_spare,bench_report_cycles,31866
evd_spare,cell_area_um2,13370.8
evd_spare,core_area_um2,51609.7
evd_spare,die_area_um2,51760.2
evd_spare,excepted_endpoints,400
evd_spare,exceptions,14
evd_spare,hold_slack_ns,0.009725
evd_spare,max_delays_ns,1
evd_spare,period_ns,1
evd_spare,power_mw,37.1121
evd_spare,setup_slack_ns,0.031534
evd_spare,synth_cells,79550
evd_spare,timed_endpoints,58010
evd_spare,wire_length_um,662625
evd_stager,bench_iteration_cycles,345
evd_stager,bench_lone_iteration_cycles,471
evd_stager,bench_report_cycles,31866
evd_stager,cell_area_um2,13370.8
evd_stager,core_area_um2,51609.7
evd_stager,die_area_um2,51760.2
evd_stager,excepted_endpoints,400
evd_stager,exceptions,14
evd_stager,hold_slack_ns,0.009725
evd_stager,max_delays_ns,1
evd_stager,period_ns,1
evd_stager,power_mw,37.1123
evd_stager,setup_slack_ns,0.031534
evd_stager,synth_cells,78295
evd_stager,timed_endpoints,58010
evd_stager,wire_length_um,662681
