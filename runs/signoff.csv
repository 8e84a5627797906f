name,figure,value
athenry_bpe,bench_sdu_gbps_L48_s0_latency12,8.931
athenry_bpe,bench_sdu_gbps_L48_s0_latency14,8.446
athenry_bpe,bench_sdu_gbps_L48_s0_latency2,7.497
athenry_bpe,bench_sdu_gbps_L4_s0_latency12,2
athenry_bpe,bench_sdu_gbps_L4_s0_latency14,1.887
athenry_bpe,bench_sdu_gbps_L4_s0_latency2,1.613
athenry_bpe,bench_sdu_gbps_L64_s0_latency12,10.345
athenry_bpe,bench_sdu_gbps_L64_s0_latency14,9.856
athenry_bpe,bench_sdu_gbps_L64_s0_latency2,9.619
athenry_bpe,bench_sdu_gbps_L64_s2_latency12,8.791
athenry_bpe,bench_sdu_gbps_L64_s2_latency14,8.775
athenry_bpe,bench_sdu_gbps_L64_s2_latency2,8.791
athenry_bpe,bench_small_sdu_gbps,8.641
athenry_bpe,bench_upstream_gbps,10.667
athenry_bpe,cell_area_um2,1.02812e+06
athenry_bpe,core_area_um2,7.11393e+06
athenry_bpe,die_area_um2,7.23275e+06
athenry_bpe,excepted_endpoints,9320
athenry_bpe,exceptions,15
athenry_bpe,hold_slack_ns,0.050961
athenry_bpe,max_delays_ns,12
athenry_bpe,period_ns,12
athenry_bpe,power_mw,210.205
athenry_bpe,setup_slack_ns,-0.544034
athenry_bpe,synth_cells,65985
athenry_bpe,timed_endpoints,81996
athenry_bpe,wire_length_um,7.66037e+06
