name,figure,value
crayfish_channel,bench_cycles,7766
crayfish_channel,bench_free_to_credit_cycles,4
crayfish_channel,bench_free_to_credit_two_drops_cycles,4
crayfish_channel,bench_restart_turnaround_cycles,5
crayfish_channel,bench_rx_stores_per_cycle,0.624
crayfish_channel,bench_token_to_publish_cycles,6
crayfish_channel,bench_top_rate_rx_stores_per_cycle,0.185
crayfish_channel,bench_top_rate_tx_stores_per_cycle,0.188
crayfish_channel,bench_tx_stores_per_cycle,0.624
crayfish_channel,cell_area_um2,2378.79
crayfish_channel,core_area_um2,12400.5
crayfish_channel,die_area_um2,12889.5
crayfish_channel,excepted_endpoints,8
crayfish_channel,exceptions,3
crayfish_channel,hold_slack_ns,0.008566
crayfish_channel,period_ns,0.943
crayfish_channel,power_mw,40.3254
crayfish_channel,setup_slack_ns,-0.055786
crayfish_channel,synth_cells,9507
crayfish_channel,timed_endpoints,17027
crayfish_channel,wire_length_um,261182
crayfish_sb,bench_cycles,7766
crayfish_sb,bench_free_to_credit_cycles,4
crayfish_sb,bench_free_to_credit_two_drops_cycles,4
crayfish_sb,bench_restart_turnaround_cycles,5
crayfish_sb,bench_rx_stores_per_cycle,0.624
crayfish_sb,bench_token_to_publish_cycles,6
crayfish_sb,bench_top_rate_rx_stores_per_cycle,0.185
crayfish_sb,bench_top_rate_tx_stores_per_cycle,0.188
crayfish_sb,bench_tx_stores_per_cycle,0.624
crayfish_sb,cell_area_um2,11745.1
crayfish_sb,core_area_um2,275198
crayfish_sb,die_area_um2,276511
crayfish_sb,excepted_endpoints,84
crayfish_sb,exceptions,6
crayfish_sb,hold_slack_ns,0.004367
crayfish_sb,max_delays_ns,10.943
crayfish_sb,period_ns,0.943
crayfish_sb,power_mw,399.74
crayfish_sb,setup_slack_ns,0.007663
crayfish_sb,synth_cells,36945
crayfish_sb,timed_endpoints,79763
crayfish_sb,wire_length_um,1.50294e+06
