name,figure,value
baddeck_pg,bench_rx_beat_pct,100
baddeck_pg,bench_tx_word_pct,100
baddeck_pg,bench_workload_end_ns,189180
baddeck_pg,bench_workload_start_ns,177160
baddeck_pg,cell_area_um2,1.42166e+06
baddeck_pg,core_area_um2,4.22944e+06
baddeck_pg,die_area_um2,7.94112e+06
baddeck_pg,excepted_endpoints,1378
baddeck_pg,exceptions,49
baddeck_pg,hold_slack_ns,0.046849
baddeck_pg,max_delays_ns,68.333
baddeck_pg,multicycles,-1
baddeck_pg,period_ns,8.333
baddeck_pg,power_mw,70.4868
baddeck_pg,setup_slack_ns,0.036768
baddeck_pg,synth_cells,43732
baddeck_pg,timed_endpoints,62570
baddeck_pg,wire_length_um,5.03037e+06
