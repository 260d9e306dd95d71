name,figure,value
bsr_partition,bench_rb_cycles,1344
bsr_partition,cell_area_um2,3535.49
bsr_partition,core_area_um2,8273.63
bsr_partition,die_area_um2,8671.83
bsr_partition,excepted_endpoints,180
bsr_partition,exceptions,13
bsr_partition,hold_slack_ns,0.000578
bsr_partition,max_delays_ns,0.8
bsr_partition,period_ns,0.8
bsr_partition,power_mw,18.5227
bsr_partition,setup_slack_ns,0.037732
bsr_partition,synth_cells,20028
bsr_partition,timed_endpoints,31968
bsr_partition,wire_length_um,103396
bsr_top,bench_rb_cycles,1344
bsr_top,cell_area_um2,4988.56
bsr_top,core_area_um2,78334.4
bsr_top,die_area_um2,80922.6
bsr_top,excepted_endpoints,188
bsr_top,exceptions,16
bsr_top,hold_slack_ns,0.00187
bsr_top,max_delays_ns,0.8
bsr_top,period_ns,0.8
bsr_top,power_mw,112.732
bsr_top,setup_slack_ns,0.021795
bsr_top,synth_cells,24733
bsr_top,timed_endpoints,52447
bsr_top,wire_length_um,318680
bsr_top_eco1,bench_rb_cycles,1344
bsr_top_eco1,cell_area_um2,4959.23
bsr_top_eco1,core_area_um2,78334.4
bsr_top_eco1,die_area_um2,80922.6
bsr_top_eco1,excepted_endpoints,188
bsr_top_eco1,exceptions,16
bsr_top_eco1,hold_slack_ns,0.001663
bsr_top_eco1,max_delays_ns,0.8889
bsr_top_eco1,period_ns,0.8889
bsr_top_eco1,power_mw,110.343
bsr_top_eco1,setup_slack_ns,0.071683
bsr_top_eco1,synth_cells,24495
bsr_top_eco1,timed_endpoints,52417
bsr_top_eco1,wire_length_um,318707
