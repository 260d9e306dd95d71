name,figure,value
bsr_partition,bench_rb_cycles,1344
bsr_partition,cell_area_um2,3541.07
bsr_partition,core_area_um2,8398.2
bsr_partition,die_area_um2,8799.2
bsr_partition,excepted_endpoints,180
bsr_partition,exceptions,13
bsr_partition,hold_slack_ns,0.009999
bsr_partition,max_delays_ns,0.8889
bsr_partition,period_ns,0.8889
bsr_partition,power_mw,28.4278
bsr_partition,setup_slack_ns,0.06661
bsr_partition,synth_cells,19398
bsr_partition,timed_endpoints,31950
bsr_partition,wire_length_um,100970
