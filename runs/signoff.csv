name,figure,value
kathakali_eqt,bench_cycles,56331
kathakali_eqt,bench_latency_cycles,11
kathakali_eqt,bench_throughput_mbins,163.84
kathakali_eqt,cell_area_um2,951126
kathakali_eqt,core_area_um2,6.40454e+06
kathakali_eqt,die_area_um2,6.55178e+06
kathakali_eqt,excepted_endpoints,3782
kathakali_eqt,exceptions,15
kathakali_eqt,hold_slack_ns,0.047243
kathakali_eqt,max_delays_ns,9.76562
kathakali_eqt,period_ns,12.207
kathakali_eqt,power_mw,172.681
kathakali_eqt,setup_slack_ns,0.00131
kathakali_eqt,synth_cells,81359
kathakali_eqt,timed_endpoints,47596
kathakali_eqt,wire_length_um,5.41824e+06
kathakali_eqt_eco,bench_cycles,56331
kathakali_eqt_eco,bench_latency_cycles,11
kathakali_eqt_eco,bench_throughput_mbins,163.84
kathakali_eqt_eco,cell_area_um2,951471
kathakali_eqt_eco,core_area_um2,6.40454e+06
kathakali_eqt_eco,die_area_um2,6.55178e+06
kathakali_eqt_eco,excepted_endpoints,3786
kathakali_eqt_eco,exceptions,15
kathakali_eqt_eco,hold_slack_ns,0.046917
kathakali_eqt_eco,max_delays_ns,9.76562
kathakali_eqt_eco,period_ns,12.207
kathakali_eqt_eco,power_mw,172.683
kathakali_eqt_eco,setup_slack_ns,0.010242
kathakali_eqt_eco,synth_cells,81378
kathakali_eqt_eco,timed_endpoints,47601
kathakali_eqt_eco,wire_length_um,5.42026e+06
