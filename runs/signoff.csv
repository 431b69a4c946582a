name,figure,value
kathakali_eqt,bench_cycles,56331
kathakali_eqt,bench_latency_cycles,11
kathakali_eqt,bench_throughput_mbins,163.84
kathakali_eqt,cell_area_um2,952327
kathakali_eqt,core_area_um2,6.40454e+06
kathakali_eqt,die_area_um2,6.55178e+06
kathakali_eqt,excepted_endpoints,3774
kathakali_eqt,exceptions,15
kathakali_eqt,hold_slack_ns,0.052924
kathakali_eqt,max_delays_ns,9.76562
kathakali_eqt,period_ns,12.207
kathakali_eqt,power_mw,173.035
kathakali_eqt,setup_slack_ns,0.061042
kathakali_eqt,synth_cells,81371
kathakali_eqt,timed_endpoints,47592
kathakali_eqt,wire_length_um,5.40733e+06
