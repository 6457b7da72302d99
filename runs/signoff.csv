name,figure,value
cfe_partition,bench_cycles,7031
cfe_partition,bench_drain_busy_end_ns,6027.6
cfe_partition,bench_drain_busy_pct,100
cfe_partition,bench_drain_busy_start_ns,5399.3
cfe_partition,bench_flood_rx_accept_pct,100
cfe_partition,bench_rx_accept_pct,100
cfe_partition,cell_area_um2,9660.21
cfe_partition,core_area_um2,23794.6
cfe_partition,die_area_um2,25231.6
cfe_partition,die_aspect,2
cfe_partition,excepted_endpoints,392
cfe_partition,exceptions,20
cfe_partition,hold_slack_ns,0.006141
cfe_partition,max_delays_ns,15.111
cfe_partition,period_ns,1.111
cfe_partition,power_mw,47.6931
cfe_partition,setup_slack_ns,0.015538
cfe_partition,synth_cells,62398
cfe_partition,timed_endpoints,49512
cfe_partition,wire_length_um,404903
cfe_top,bench_drain_busy_end_ns,7426.49
cfe_top,bench_drain_busy_pct,100
cfe_top,bench_drain_busy_start_ns,5201.38
cfe_top,bench_rx_accept_pct,100
cfe_top,bench_trigger_latency_cycles,3
cfe_top,cell_area_um2,6333.49
cfe_top,core_area_um2,262412
cfe_top,die_area_um2,265053
cfe_top,excepted_endpoints,308
cfe_top,exceptions,10
cfe_top,hold_slack_ns,0.004256
cfe_top,max_delays_ns,14
cfe_top,period_ns,1.111
cfe_top,power_mw,403.196
cfe_top,setup_slack_ns,0.012457
cfe_top,synth_cells,20660
cfe_top,timed_endpoints,41624
cfe_top,wire_length_um,691426
