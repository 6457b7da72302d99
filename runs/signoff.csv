name,figure,value
cfe_partition,bench_cycles,7042
cfe_partition,bench_drain_busy_end_ns,6043.7
cfe_partition,bench_drain_busy_pct,100
cfe_partition,bench_drain_busy_start_ns,5415.4
cfe_partition,bench_flood_rx_accept_pct,100
cfe_partition,bench_rx_accept_pct,100
cfe_partition,cell_area_um2,8780.82
cfe_partition,core_area_um2,22861.4
cfe_partition,die_area_um2,24270.5
cfe_partition,excepted_endpoints,392
cfe_partition,exceptions,20
cfe_partition,hold_slack_ns,0.011166
cfe_partition,max_delays_ns,15.111
cfe_partition,period_ns,1.111
cfe_partition,power_mw,43.2894
cfe_partition,setup_slack_ns,0.002446
cfe_partition,synth_cells,54990
cfe_partition,timed_endpoints,44394
cfe_partition,wire_length_um,359157
