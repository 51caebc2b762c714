name,figure,value
kosciuszko,bench_copy_fetch_cycles,1958
kosciuszko,bench_ctu_cycles,3600
kosciuszko,cell_area_um2,1.18019e+06
kosciuszko,core_area_um2,2.96856e+06
kosciuszko,die_area_um2,3.04271e+06
kosciuszko,excepted_endpoints,2500
kosciuszko,exceptions,16
kosciuszko,hold_slack_ns,0.047152
kosciuszko,max_delays_ns,8
kosciuszko,period_ns,8.474
kosciuszko,power_mw,37.9745
kosciuszko,setup_slack_ns,0.976102
kosciuszko,synth_cells,36270
kosciuszko,timed_endpoints,56827
kosciuszko,wire_length_um,3.70175e+06
