name,figure,value
irc_tile,bench_broadcast_cycles,4
irc_tile,bench_window_end_ns,1896
irc_tile,bench_window_start_ns,8
irc_tile,cell_area_um2,6041.47
irc_tile,core_area_um2,8727.22
irc_tile,die_area_um2,8777.82
irc_tile,excepted_endpoints,0
irc_tile,exceptions,2
irc_tile,hold_slack_ns,0.010946
irc_tile,period_ns,0.888889
irc_tile,power_mw,14.1216
irc_tile,setup_slack_ns,0.058142
irc_tile,synth_cells,32882
irc_tile,timed_endpoints,20844
irc_tile,wire_length_um,464897
irc_top,bench_block_cycles,2598
irc_top,bench_evd_cycles,7250
irc_top,bench_latency_block_cycles,4202
irc_top,bench_latency_evd_cycles,7715
irc_top,bench_window_end_ns,21548
irc_top,bench_window_start_ns,6
irc_top,cell_area_um2,6048.89
irc_top,core_area_um2,195335
irc_top,die_area_um2,197840
irc_top,excepted_endpoints,16
irc_top,exceptions,3
irc_top,hold_slack_ns,0.003305
irc_top,period_ns,0.888889
irc_top,power_mw,265.541
irc_top,setup_slack_ns,0
irc_top,synth_cells,25571
irc_top,timed_endpoints,59376
irc_top,wire_length_um,560085
