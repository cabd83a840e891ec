name,figure,value
irc_tile,bench_broadcast_cycles,4
irc_tile,bench_window_end_ns,1896
irc_tile,bench_window_start_ns,8
irc_tile,cell_area_um2,5607.38
irc_tile,core_area_um2,8777.82
irc_tile,die_area_um2,8777.82
irc_tile,excepted_endpoints,0
irc_tile,exceptions,2
irc_tile,hold_slack_ns,0.00972
irc_tile,period_ns,0.888889
irc_tile,power_mw,13.4838
irc_tile,setup_slack_ns,0.025961
irc_tile,synth_cells,32882
irc_tile,timed_endpoints,20844
irc_tile,wire_length_um,433794
