name,figure,value
snp_partition,bench_mbist_cycles,6908
snp_partition,bench_snapshot_interval_cycles,63.46
snp_partition,cell_area_um2,732406
snp_partition,core_area_um2,1.67163e+06
snp_partition,die_area_um2,1.67163e+06
snp_partition,excepted_endpoints,0
snp_partition,exceptions,8
snp_partition,hold_slack_ns,-0.04723
snp_partition,period_ns,7.142
snp_partition,power_mw,70.5785
snp_partition,setup_slack_ns,-1.48937
snp_partition,synth_cells,44468
snp_partition,timed_endpoints,30067
snp_partition,wire_length_um,3.00763e+06
