name,figure,value
crayfish_channel,bench_cycles,7745
crayfish_channel,bench_free_to_credit_cycles,3
crayfish_channel,bench_rx_stores_per_cycle,0.624
crayfish_channel,bench_token_to_publish_cycles,6
crayfish_channel,bench_top_rate_rx_stores_per_cycle,0.188
crayfish_channel,bench_top_rate_tx_stores_per_cycle,0.188
crayfish_channel,bench_tx_stores_per_cycle,0.625
crayfish_channel,cell_area_um2,2431.17
crayfish_channel,core_area_um2,12102.8
crayfish_channel,die_area_um2,12586.7
crayfish_channel,excepted_endpoints,0
crayfish_channel,exceptions,1
crayfish_channel,hold_slack_ns,0.000719
crayfish_channel,period_ns,0.943
crayfish_channel,power_mw,40.1724
crayfish_channel,setup_slack_ns,0.014078
crayfish_channel,synth_cells,9614
crayfish_channel,timed_endpoints,16827
crayfish_channel,wire_length_um,262465
