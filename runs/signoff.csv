name,figure,value
athenry_bpe,bench_sdu_gbps_L48_s0_latency12,9.647
athenry_bpe,bench_sdu_gbps_L48_s0_latency14,9.061
athenry_bpe,bench_sdu_gbps_L48_s0_latency2,10.697
athenry_bpe,bench_sdu_gbps_L4_s0_latency12,2.462
athenry_bpe,bench_sdu_gbps_L4_s0_latency14,2.292
athenry_bpe,bench_sdu_gbps_L4_s0_latency2,3.883
athenry_bpe,bench_sdu_gbps_L64_s0_latency12,10.69
athenry_bpe,bench_sdu_gbps_L64_s0_latency14,10.48
athenry_bpe,bench_sdu_gbps_L64_s0_latency2,10.738
athenry_bpe,bench_sdu_gbps_L64_s2_latency12,8.791
athenry_bpe,bench_sdu_gbps_L64_s2_latency14,8.791
athenry_bpe,bench_sdu_gbps_L64_s2_latency2,8.791
athenry_bpe,bench_small_sdu_gbps,8.641
athenry_bpe,bench_upstream_gbps,10.667
athenry_bpe,cell_area_um2,1.04725e+06
athenry_bpe,core_area_um2,7.11393e+06
athenry_bpe,die_area_um2,7.23275e+06
athenry_bpe,excepted_endpoints,9320
athenry_bpe,exceptions,15
athenry_bpe,hold_slack_ns,0.050991
athenry_bpe,max_delays_ns,12
athenry_bpe,period_ns,12
athenry_bpe,power_mw,213.083
athenry_bpe,setup_slack_ns,0.000265
athenry_bpe,synth_cells,68066
athenry_bpe,timed_endpoints,82962
athenry_bpe,wire_length_um,7.76928e+06
