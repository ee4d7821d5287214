name,figure,value
epd_node,bench_lanes,4
epd_node,bench_slot_cycles,369965
epd_node,bench_symbol_cycles,68
epd_node,cell_area_um2,14363.5
epd_node,core_area_um2,116272
epd_node,die_area_um2,117358
epd_node,excepted_endpoints,5094
epd_node,exceptions,10
epd_node,hold_slack_ns,0.005181
epd_node,lane_cycles_per_symbol,272
epd_node,max_delays_ns,15.562
epd_node,period_ns,1.176
epd_node,power_mw,224.313
epd_node,setup_slack_ns,0.009111
epd_node,synth_cells,84573
epd_node,timed_endpoints,66834
epd_node,wire_length_um,765356
epd_panel,bench_lanes,4
epd_panel,bench_slot_cycles,369965
epd_panel,bench_symbol_cycles,68
epd_panel,cell_area_um2,5262.49
epd_panel,core_area_um2,15144.2
epd_panel,die_area_um2,16242.2
epd_panel,excepted_endpoints,912
epd_panel,exceptions,12
epd_panel,hold_slack_ns,0.000981
epd_panel,max_delays_ns,13.21
epd_panel,period_ns,1.176
epd_panel,power_mw,42.377
epd_panel,setup_slack_ns,0.052702
epd_panel,synth_cells,39795
epd_panel,timed_endpoints,12956
epd_panel,wire_length_um,239974
