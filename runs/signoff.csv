name,figure,value
braeburn_llr,bench_ack_latency_cycles,8
braeburn_llr,bench_rx_gbps,409.6
braeburn_llr,bench_tx_gbps,409.6
braeburn_llr,bench_tx_latency_cycles,5
braeburn_llr,cell_area_um2,8049.37
braeburn_llr,core_area_um2,27195
braeburn_llr,die_area_um2,28601.4
braeburn_llr,excepted_endpoints,40
braeburn_llr,exceptions,11
braeburn_llr,hold_slack_ns,0.003778
braeburn_llr,max_delays_ns,6.05
braeburn_llr,period_ns,1.25
braeburn_llr,power_mw,98.5213
braeburn_llr,setup_slack_ns,0.035486
braeburn_llr,synth_cells,50389
braeburn_llr,timed_endpoints,45288
braeburn_llr,wire_length_um,466532
