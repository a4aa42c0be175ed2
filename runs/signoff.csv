name,figure,value
evd,bench_iteration_cycles,345
evd,bench_lone_iteration_cycles,465
evd,bench_report_cycles,31860
evd,cell_area_um2,13072
evd,core_area_um2,51609.7
evd,die_area_um2,51760.2
evd,excepted_endpoints,400
evd,exceptions,14
evd,hold_slack_ns,0.004453
evd,max_delays_ns,1
evd,period_ns,1
evd,power_mw,64.5995
evd,setup_slack_ns,0.047279
evd,synth_cells,73402
evd,timed_endpoints,56664
evd,wire_length_um,620316
