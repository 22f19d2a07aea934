name,figure,value
tue_bank,bench_latency_bank0,15
tue_bank,bench_latency_bank1,15
tue_bank,bench_latency_bank2,15
tue_bank,bench_latency_bank3,15
tue_bank,bench_latency_max,15
tue_bank,bench_latency_min,15
tue_bank,bench_products,8
tue_bank,bench_update_cycles,132.94
tue_bank,cell_area_um2,2082.3
tue_bank,core_area_um2,5768.43
tue_bank,die_area_um2,6123
tue_bank,excepted_endpoints,0
tue_bank,exceptions,1
tue_bank,hold_slack_ns,0.014512
tue_bank,period_ns,0.941
tue_bank,power_mw,46.2114
tue_bank,setup_slack_ns,0.027472
tue_bank,synth_cells,12552
tue_bank,timed_endpoints,12261
tue_bank,wire_length_um,123475
tue_bank_1125,bench_latency_bank0,15
tue_bank_1125,bench_latency_bank1,15
tue_bank_1125,bench_latency_bank2,15
tue_bank_1125,bench_latency_bank3,15
tue_bank_1125,bench_latency_max,15
tue_bank_1125,bench_latency_min,15
tue_bank_1125,bench_products,8
tue_bank_1125,bench_update_cycles,132.94
tue_bank_1125,cell_area_um2,2104.62
tue_bank_1125,core_area_um2,5768.43
tue_bank_1125,die_area_um2,6123
tue_bank_1125,excepted_endpoints,0
tue_bank_1125,exceptions,1
tue_bank_1125,hold_slack_ns,0.013605
tue_bank_1125,period_ns,0.888
tue_bank_1125,power_mw,48.1537
tue_bank_1125,setup_slack_ns,0.024227
tue_bank_1125,synth_cells,13025
tue_bank_1125,timed_endpoints,12261
tue_bank_1125,wire_length_um,121909
tue_bank_1125_r2,bench_latency_bank0,15
tue_bank_1125_r2,bench_latency_bank1,15
tue_bank_1125_r2,bench_latency_bank2,15
tue_bank_1125_r2,bench_latency_bank3,15
tue_bank_1125_r2,bench_latency_max,15
tue_bank_1125_r2,bench_latency_min,15
tue_bank_1125_r2,bench_products,8
tue_bank_1125_r2,bench_update_cycles,132.94
tue_bank_1125_r2,cell_area_um2,2122.5
tue_bank_1125_r2,core_area_um2,5768.43
tue_bank_1125_r2,die_area_um2,6123
tue_bank_1125_r2,excepted_endpoints,0
tue_bank_1125_r2,exceptions,1
tue_bank_1125_r2,hold_slack_ns,0.015723
tue_bank_1125_r2,period_ns,0.888
tue_bank_1125_r2,power_mw,48.1492
tue_bank_1125_r2,setup_slack_ns,0.024243
tue_bank_1125_r2,synth_cells,13025
tue_bank_1125_r2,timed_endpoints,12261
tue_bank_1125_r2,wire_length_um,122431
tue_norm,bench_latency_bank0,15
tue_norm,bench_latency_bank1,15
tue_norm,bench_latency_bank2,15
tue_norm,bench_latency_bank3,15
tue_norm,bench_latency_max,15
tue_norm,bench_latency_min,15
tue_norm,bench_products,8
tue_norm,bench_update_cycles,132.94
tue_norm,cell_area_um2,2396.66
tue_norm,core_area_um2,4895.28
tue_norm,die_area_um2,5216
tue_norm,excepted_endpoints,0
tue_norm,exceptions,1
tue_norm,hold_slack_ns,0.01013
tue_norm,period_ns,0.941
tue_norm,power_mw,20.581
tue_norm,setup_slack_ns,0.023837
tue_norm,synth_cells,15520
tue_norm,timed_endpoints,11432
tue_norm,wire_length_um,74059.9
tue_norm_1125,bench_latency_bank0,15
tue_norm_1125,bench_latency_bank1,15
tue_norm_1125,bench_latency_bank2,15
tue_norm_1125,bench_latency_bank3,15
tue_norm_1125,bench_latency_max,15
tue_norm_1125,bench_latency_min,15
tue_norm_1125,bench_products,8
tue_norm_1125,bench_update_cycles,132.94
tue_norm_1125,cell_area_um2,2512.05
tue_norm_1125,core_area_um2,4895.28
tue_norm_1125,die_area_um2,5216
tue_norm_1125,excepted_endpoints,0
tue_norm_1125,exceptions,1
tue_norm_1125,hold_slack_ns,0.011963
tue_norm_1125,period_ns,0.888
tue_norm_1125,power_mw,22.0888
tue_norm_1125,setup_slack_ns,0.024237
tue_norm_1125,synth_cells,16454
tue_norm_1125,timed_endpoints,11432
tue_norm_1125,wire_length_um,77348.8
tue_norm_1125_r2,bench_latency_bank0,15
tue_norm_1125_r2,bench_latency_bank1,15
tue_norm_1125_r2,bench_latency_bank2,15
tue_norm_1125_r2,bench_latency_bank3,15
tue_norm_1125_r2,bench_latency_max,15
tue_norm_1125_r2,bench_latency_min,15
tue_norm_1125_r2,bench_products,8
tue_norm_1125_r2,bench_update_cycles,132.94
tue_norm_1125_r2,cell_area_um2,2515.17
tue_norm_1125_r2,core_area_um2,4895.28
tue_norm_1125_r2,die_area_um2,5216
tue_norm_1125_r2,excepted_endpoints,0
tue_norm_1125_r2,exceptions,1
tue_norm_1125_r2,hold_slack_ns,0.01476
tue_norm_1125_r2,period_ns,0.888
tue_norm_1125_r2,power_mw,22.1074
tue_norm_1125_r2,setup_slack_ns,0.026
tue_norm_1125_r2,synth_cells,16454
tue_norm_1125_r2,timed_endpoints,11432
tue_norm_1125_r2,wire_length_um,77560.8
tue_top,bench_latency_bank0,15
tue_top,bench_latency_bank1,15
tue_top,bench_latency_bank2,15
tue_top,bench_latency_bank3,15
tue_top,bench_latency_max,15
tue_top,bench_latency_min,15
tue_top,bench_products,8
tue_top,bench_update_cycles,132.94
tue_top,cell_area_um2,1915.77
tue_top,core_area_um2,36646.5
tue_top,die_area_um2,37840
tue_top,excepted_endpoints,12
tue_top,exceptions,7
tue_top,hold_slack_ns,0.007961
tue_top,latency_spread,0
tue_top,max_delays_ns,0.47
tue_top,period_ns,0.941
tue_top,power_mw,217.868
tue_top,setup_slack_ns,0.077838
tue_top,synth_cells,6666
tue_top,timed_endpoints,18431
tue_top,update_cycles_at_8_products,132.94
tue_top,wire_length_um,162958
tue_top_1125,bench_latency_bank0,15
tue_top_1125,bench_latency_bank1,15
tue_top_1125,bench_latency_bank2,15
tue_top_1125,bench_latency_bank3,15
tue_top_1125,bench_latency_max,15
tue_top_1125,bench_latency_min,15
tue_top_1125,bench_products,8
tue_top_1125,bench_update_cycles,132.94
tue_top_1125,cell_area_um2,2069.14
tue_top_1125,core_area_um2,36646.5
tue_top_1125,die_area_um2,37840
tue_top_1125,excepted_endpoints,12
tue_top_1125,exceptions,7
tue_top_1125,hold_slack_ns,0.007716
tue_top_1125,latency_spread,0
tue_top_1125,max_delays_ns,0.47
tue_top_1125,period_ns,0.888
tue_top_1125,power_mw,228.355
tue_top_1125,setup_slack_ns,0.081287
tue_top_1125,synth_cells,6679
tue_top_1125,timed_endpoints,18431
tue_top_1125,update_cycles_at_8_products,132.94
tue_top_1125,wire_length_um,168307
tue_top_1125_eco2,bench_latency_bank0,15
tue_top_1125_eco2,bench_latency_bank1,15
tue_top_1125_eco2,bench_latency_bank2,15
tue_top_1125_eco2,bench_latency_bank3,15
tue_top_1125_eco2,bench_latency_max,15
tue_top_1125_eco2,bench_latency_min,15
tue_top_1125_eco2,bench_products,8
tue_top_1125_eco2,bench_update_cycles,132.94
tue_top_1125_eco2,cell_area_um2,1833.6
tue_top_1125_eco2,core_area_um2,36646.5
tue_top_1125_eco2,die_area_um2,37840
tue_top_1125_eco2,excepted_endpoints,12
tue_top_1125_eco2,exceptions,7
tue_top_1125_eco2,hold_slack_ns,0.01169
tue_top_1125_eco2,latency_spread,0
tue_top_1125_eco2,max_delays_ns,0.47
tue_top_1125_eco2,period_ns,0.888
tue_top_1125_eco2,power_mw,227.264
tue_top_1125_eco2,setup_slack_ns,0.057009
tue_top_1125_eco2,synth_cells,6668
tue_top_1125_eco2,timed_endpoints,18411
tue_top_1125_eco2,update_cycles_at_8_products,132.94
tue_top_1125_eco2,wire_length_um,170596
tue_top_1125_r2,bench_latency_bank0,15
tue_top_1125_r2,bench_latency_bank1,15
tue_top_1125_r2,bench_latency_bank2,15
tue_top_1125_r2,bench_latency_bank3,15
tue_top_1125_r2,bench_latency_max,15
tue_top_1125_r2,bench_latency_min,15
tue_top_1125_r2,bench_products,8
tue_top_1125_r2,bench_update_cycles,132.94
tue_top_1125_r2,cell_area_um2,1953.43
tue_top_1125_r2,core_area_um2,36646.5
tue_top_1125_r2,die_area_um2,37840
tue_top_1125_r2,excepted_endpoints,12
tue_top_1125_r2,exceptions,7
tue_top_1125_r2,hold_slack_ns,0.016245
tue_top_1125_r2,latency_spread,0
tue_top_1125_r2,max_delays_ns,0.47
tue_top_1125_r2,period_ns,0.888
tue_top_1125_r2,power_mw,227.346
tue_top_1125_r2,setup_slack_ns,0.114263
tue_top_1125_r2,synth_cells,6672
tue_top_1125_r2,timed_endpoints,18431
tue_top_1125_r2,update_cycles_at_8_products,132.94
tue_top_1125_r2,wire_length_um,165589
tue_top_eco1,bench_latency_bank0,15
tue_top_eco1,bench_latency_bank1,15
tue_top_eco1,bench_latency_bank2,15
tue_top_eco1,bench_latency_bank3,15
tue_top_eco1,bench_latency_max,15
tue_top_eco1,bench_latency_min,15
tue_top_eco1,bench_products,8
tue_top_eco1,bench_update_cycles,132.94
tue_top_eco1,cell_area_um2,1813.71
tue_top_eco1,core_area_um2,36646.5
tue_top_eco1,die_area_um2,37840
tue_top_eco1,excepted_endpoints,12
tue_top_eco1,exceptions,7
tue_top_eco1,hold_slack_ns,0.01045
tue_top_eco1,latency_spread,0
tue_top_eco1,max_delays_ns,0.47
tue_top_eco1,period_ns,0.941
tue_top_eco1,power_mw,217.226
tue_top_eco1,setup_slack_ns,0.133348
tue_top_eco1,synth_cells,6655
tue_top_eco1,timed_endpoints,18411
tue_top_eco1,update_cycles_at_8_products,132.94
tue_top_eco1,wire_length_um,170319
