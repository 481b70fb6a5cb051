name,figure,value
braeburn_llr,bench_ack_latency_cycles,8
braeburn_llr,bench_rx_gbps,409.6
braeburn_llr,bench_tx_gbps,409.6
braeburn_llr,bench_tx_latency_cycles,5
braeburn_llr,cell_area_um2,8247.5
braeburn_llr,core_area_um2,27650.7
braeburn_llr,die_area_um2,29010.3
braeburn_llr,excepted_endpoints,40
braeburn_llr,exceptions,11
braeburn_llr,hold_slack_ns,0.002403
braeburn_llr,max_delays_ns,6.05
braeburn_llr,period_ns,1.25
braeburn_llr,power_mw,98.9871
braeburn_llr,setup_slack_ns,0.054877
braeburn_llr,synth_cells,53098
braeburn_llr,timed_endpoints,45258
braeburn_llr,wire_length_um,464572
