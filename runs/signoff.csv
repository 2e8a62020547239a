name,figure,value
rpb,bench_store_reads_per_kcycle,1000
rpb,bench_store_writes_per_kcycle,1000
rpb,cell_area_um2,24159.4
rpb,core_area_um2,76456.4
rpb,die_area_um2,78931.5
rpb,excepted_endpoints,324
rpb,exceptions,24
rpb,hold_slack_ns,0.010402
rpb,max_delays_ns,0.6
rpb,period_ns,0.7092
rpb,power_mw,249.116
rpb,setup_slack_ns,0.008954
rpb,synth_cells,108875
rpb,timed_endpoints,139278
rpb,wire_length_um,2.00092e+06
