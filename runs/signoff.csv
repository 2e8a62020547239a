name,figure,value
rpb,bench_store_reads_per_kcycle,1000
rpb,bench_store_writes_per_kcycle,1000
rpb,cell_area_um2,23915.4
rpb,core_area_um2,76562.4
rpb,die_area_um2,79039.6
rpb,hold_slack_ns,0.015645
rpb,period_ns,0.7092
rpb,power_mw,250.598
rpb,setup_slack_ns,-0.005244
rpb,synth_cells,105911
rpb,wire_length_um,1.89553e+06
