name,figure,value
athenry_bpe,bench_small_sdu_gbps,8.641
athenry_bpe,bench_upstream_gbps,10.667
athenry_bpe,cell_area_um2,991537
athenry_bpe,core_area_um2,7.11393e+06
athenry_bpe,die_area_um2,7.23275e+06
athenry_bpe,excepted_endpoints,7876
athenry_bpe,exceptions,15
athenry_bpe,hold_slack_ns,0.048339
athenry_bpe,max_delays_ns,12
athenry_bpe,period_ns,12
athenry_bpe,power_mw,204.384
athenry_bpe,setup_slack_ns,-1.49091
athenry_bpe,synth_cells,64057
athenry_bpe,timed_endpoints,78449
athenry_bpe,wire_length_um,7.83743e+06
