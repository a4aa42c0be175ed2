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
