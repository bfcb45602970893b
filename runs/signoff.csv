name,figure,value
baddeck_pg,bench_rx_beat_pct,100
baddeck_pg,bench_tx_word_pct,100
baddeck_pg,bench_workload_end_ns,188540
baddeck_pg,bench_workload_start_ns,176520
