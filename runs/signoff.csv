name,figure,value
luxor_snp,bench_mbist_cycles,6908
luxor_snp,bench_snapshot_interval_cycles,63.46
luxor_snp,cell_area_um2,634565
luxor_snp,core_area_um2,9.17881e+06
luxor_snp,die_area_um2,9.41328e+06
luxor_snp,excepted_endpoints,6430
luxor_snp,exceptions,36
luxor_snp,hold_slack_ns,0.07842
luxor_snp,max_delays_ns,7
luxor_snp,period_ns,7.142
luxor_snp,power_mw,326.385
luxor_snp,setup_slack_ns,0.264865
luxor_snp,synth_cells,28331
luxor_snp,timed_endpoints,33625
luxor_snp,wire_length_um,3.38358e+06
snp_partition,bench_mbist_cycles,6908
snp_partition,bench_snapshot_interval_cycles,63.46
snp_partition,cell_area_um2,734075
snp_partition,core_area_um2,1.87116e+06
snp_partition,die_area_um2,1.87116e+06
snp_partition,excepted_endpoints,0
snp_partition,exceptions,8
snp_partition,hold_slack_ns,0.018724
snp_partition,period_ns,7.142
snp_partition,power_mw,69.5899
snp_partition,setup_slack_ns,0.144013
snp_partition,synth_cells,44477
snp_partition,timed_endpoints,30235
snp_partition,wire_length_um,2.75482e+06
