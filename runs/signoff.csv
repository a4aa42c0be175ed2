name,figure,value
evd,bench_iteration_cycles,345
evd,bench_lone_iteration_cycles,465
evd,bench_report_cycles,31860
