name,figure,value
athenry_bpe,bench_small_sdu_gbps,8.641
athenry_bpe,bench_upstream_gbps,10.667
athenry_bpe,cell_area_um2,813225
athenry_bpe,core_area_um2,7.0435e+06
athenry_bpe,die_area_um2,7.16173e+06
athenry_bpe,excepted_endpoints,7868
athenry_bpe,exceptions,15
athenry_bpe,hold_slack_ns,-0.933559
athenry_bpe,max_delays_ns,12
athenry_bpe,period_ns,12
athenry_bpe,setup_slack_ns,-2.19808
athenry_bpe,synth_cells,56842
athenry_bpe,timed_endpoints,67660
athenry_bpe,wire_length_um,5.58846e+06
