name,figure,value
kourou_udc,bench_bulk_packets_per_microframe,30.5
kourou_udc,bench_data_packets_per_microframe,7.75
kourou_udc,bench_emmc_sectors_per_microframe,7.63
kourou_udc,bench_workload_end_ns,4.28473e+06
kourou_udc,bench_workload_start_ns,3.28473e+06
kourou_udc,cell_area_um2,1.00748e+06
kourou_udc,core_area_um2,3.52417e+06
kourou_udc,die_area_um2,6.76e+06
kourou_udc,excepted_endpoints,3602
kourou_udc,exceptions,37
kourou_udc,hold_slack_ns,0.069932
kourou_udc,max_delays_ns,139.475
kourou_udc,multicycles,3
kourou_udc,period_ns,8.695
kourou_udc,power_mw,39.4085
kourou_udc,setup_slack_ns,0.091728
kourou_udc,synth_cells,34264
kourou_udc,timed_endpoints,105530
kourou_udc,wire_length_um,4.23496e+06
kourou_udc_125,bench_bulk_packets_per_microframe,31
kourou_udc_125,bench_data_packets_per_microframe,7.5
kourou_udc_125,bench_emmc_sectors_per_microframe,8.37
kourou_udc_125,bench_workload_end_ns,4.28393e+06
kourou_udc_125,bench_workload_start_ns,3.28393e+06
kourou_udc_125,cell_area_um2,988995
kourou_udc_125,core_area_um2,3.52417e+06
kourou_udc_125,die_area_um2,6.76e+06
kourou_udc_125,excepted_endpoints,3838
kourou_udc_125,exceptions,47
kourou_udc_125,hold_slack_ns,0.064358
kourou_udc_125,max_delays_ns,596.333
kourou_udc_125,multicycles,3
kourou_udc_125,period_ns,8
kourou_udc_125,power_mw,43.5911
kourou_udc_125,setup_slack_ns,0.066058
kourou_udc_125,synth_cells,33253
kourou_udc_125,timed_endpoints,102990
kourou_udc_125,wire_length_um,3.91319e+06
kourou_udc_eco1,bench_bulk_packets_per_microframe,30.5
kourou_udc_eco1,bench_data_packets_per_microframe,7.75
kourou_udc_eco1,bench_emmc_sectors_per_microframe,7.63
kourou_udc_eco1,bench_workload_end_ns,4.28473e+06
kourou_udc_eco1,bench_workload_start_ns,3.28473e+06
kourou_udc_eco1,cell_area_um2,1.00417e+06
kourou_udc_eco1,core_area_um2,3.52417e+06
kourou_udc_eco1,die_area_um2,6.76e+06
kourou_udc_eco1,excepted_endpoints,3598
kourou_udc_eco1,exceptions,37
kourou_udc_eco1,hold_slack_ns,0.041231
kourou_udc_eco1,max_delays_ns,139.475
kourou_udc_eco1,multicycles,3
kourou_udc_eco1,period_ns,8.695
kourou_udc_eco1,power_mw,39.4892
kourou_udc_eco1,setup_slack_ns,0.108908
kourou_udc_eco1,synth_cells,34332
kourou_udc_eco1,timed_endpoints,105528
kourou_udc_eco1,wire_length_um,4.26927e+06
kourou_udc_eco2,bench_bulk_packets_per_microframe,30.5
kourou_udc_eco2,bench_data_packets_per_microframe,7.75
kourou_udc_eco2,bench_emmc_sectors_per_microframe,7.63
kourou_udc_eco2,bench_workload_end_ns,4.28473e+06
kourou_udc_eco2,bench_workload_start_ns,3.28473e+06
kourou_udc_eco2,cell_area_um2,1.00748e+06
kourou_udc_eco2,core_area_um2,3.52417e+06
kourou_udc_eco2,die_area_um2,6.76e+06
kourou_udc_eco2,excepted_endpoints,3602
kourou_udc_eco2,exceptions,37
kourou_udc_eco2,hold_slack_ns,0.069932
kourou_udc_eco2,max_delays_ns,139.475
kourou_udc_eco2,multicycles,3
kourou_udc_eco2,period_ns,8.695
kourou_udc_eco2,power_mw,39.409
kourou_udc_eco2,setup_slack_ns,0.091728
kourou_udc_eco2,synth_cells,34291
kourou_udc_eco2,timed_endpoints,105530
kourou_udc_eco2,wire_length_um,4.23578e+06
