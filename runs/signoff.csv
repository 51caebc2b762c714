name,figure,value
kosciuszko,bench_copy_fetch_cycles,2066
kosciuszko,bench_ctu_cycles,3708
kosciuszko,cell_area_um2,981904
kosciuszko,core_area_um2,2.64574e+06
kosciuszko,die_area_um2,2.71582e+06
kosciuszko,excepted_endpoints,2528
kosciuszko,exceptions,16
kosciuszko,hold_slack_ns,0.026625
kosciuszko,max_delays_ns,8
kosciuszko,period_ns,8.474
kosciuszko,power_mw,32.0826
kosciuszko,setup_slack_ns,1.02061
kosciuszko,synth_cells,32759
kosciuszko,timed_endpoints,45672
kosciuszko,wire_length_um,3.37593e+06
kosciuszko_b,bench_copy_fetch_cycles,2066
kosciuszko_b,bench_ctu_cycles,3708
kosciuszko_b,cell_area_um2,982559
kosciuszko_b,core_area_um2,2.64574e+06
kosciuszko_b,die_area_um2,2.71582e+06
kosciuszko_b,excepted_endpoints,2528
kosciuszko_b,exceptions,16
kosciuszko_b,hold_slack_ns,0.078185
kosciuszko_b,max_delays_ns,8
kosciuszko_b,period_ns,8.474
kosciuszko_b,power_mw,32.0856
kosciuszko_b,setup_slack_ns,1.0202
kosciuszko_b,synth_cells,32759
kosciuszko_b,timed_endpoints,45672
kosciuszko_b,wire_length_um,3.37644e+06
kosciuszko_c,bench_copy_fetch_cycles,2066
kosciuszko_c,bench_ctu_cycles,3708
kosciuszko_c,cell_area_um2,982568
kosciuszko_c,core_area_um2,2.64574e+06
kosciuszko_c,die_area_um2,2.71582e+06
kosciuszko_c,excepted_endpoints,2528
kosciuszko_c,exceptions,16
kosciuszko_c,hold_slack_ns,0.078185
kosciuszko_c,max_delays_ns,8
kosciuszko_c,period_ns,8.474
kosciuszko_c,power_mw,32.0869
kosciuszko_c,setup_slack_ns,1.0202
kosciuszko_c,synth_cells,32665
kosciuszko_c,timed_endpoints,45672
kosciuszko_c,wire_length_um,3.37645e+06
kosciuszko_lc,bench_copy_fetch_cycles,2066
kosciuszko_lc,bench_ctu_cycles,3708
kosciuszko_lc,cell_area_um2,694389
kosciuszko_lc,core_area_um2,2.34091e+06
kosciuszko_lc,die_area_um2,2.40694e+06
kosciuszko_lc,excepted_endpoints,2564
kosciuszko_lc,exceptions,16
kosciuszko_lc,hold_slack_ns,0.073032
kosciuszko_lc,max_delays_ns,8
kosciuszko_lc,period_ns,8.474
kosciuszko_lc,power_mw,28.7303
kosciuszko_lc,setup_slack_ns,0.917394
kosciuszko_lc,synth_cells,30588
kosciuszko_lc,timed_endpoints,27698
kosciuszko_lc,wire_length_um,3.29115e+06
kosciuszko_lc_a1,bench_copy_fetch_cycles,2066
kosciuszko_lc_a1,bench_ctu_cycles,3708
kosciuszko_lc_a1,cell_area_um2,694389
kosciuszko_lc_a1,core_area_um2,2.34091e+06
kosciuszko_lc_a1,die_area_um2,2.40694e+06
kosciuszko_lc_a1,excepted_endpoints,2564
kosciuszko_lc_a1,exceptions,16
kosciuszko_lc_a1,hold_slack_ns,0.073037
kosciuszko_lc_a1,max_delays_ns,8
kosciuszko_lc_a1,period_ns,8.474
kosciuszko_lc_a1,power_mw,28.7304
kosciuszko_lc_a1,setup_slack_ns,0.917394
kosciuszko_lc_a1,synth_cells,30671
kosciuszko_lc_a1,timed_endpoints,27698
kosciuszko_lc_a1,wire_length_um,3.29138e+06
kosciuszko_lc_fast,bench_copy_fetch_cycles,2066
kosciuszko_lc_fast,bench_ctu_cycles,3708
kosciuszko_lc_fast,cell_area_um2,701003
kosciuszko_lc_fast,core_area_um2,2.37415e+06
kosciuszko_lc_fast,die_area_um2,2.44061e+06
kosciuszko_lc_fast,excepted_endpoints,2708
kosciuszko_lc_fast,exceptions,16
kosciuszko_lc_fast,hold_slack_ns,0.038994
kosciuszko_lc_fast,max_delays_ns,6.5
kosciuszko_lc_fast,period_ns,6.734
kosciuszko_lc_fast,power_mw,35.1708
kosciuszko_lc_fast,setup_slack_ns,0.219854
kosciuszko_lc_fast,synth_cells,30978
kosciuszko_lc_fast,timed_endpoints,27842
kosciuszko_lc_fast,wire_length_um,3.352e+06
kosciuszko_lc_lp,bench_copy_fetch_cycles,2066
kosciuszko_lc_lp,bench_ctu_cycles,3708
kosciuszko_lc_lp,cell_area_um2,670744
kosciuszko_lc_lp,core_area_um2,2.34091e+06
kosciuszko_lc_lp,die_area_um2,2.40694e+06
kosciuszko_lc_lp,excepted_endpoints,2564
kosciuszko_lc_lp,exceptions,16
kosciuszko_lc_lp,hold_slack_ns,0.038492
kosciuszko_lc_lp,max_delays_ns,8
kosciuszko_lc_lp,period_ns,8.474
kosciuszko_lc_lp,power_mw,19.5107
kosciuszko_lc_lp,setup_slack_ns,0.856882
kosciuszko_lc_lp,synth_cells,28128
kosciuszko_lc_lp,timed_endpoints,27702
kosciuszko_lc_lp,wire_length_um,3.16205e+06
