name,figure,value
rob_bank,bench_line_rate_pct,99.5
rob_bank,bench_same_id_gap_cycles,3
rob_bank,cell_area_um2,2980.71
rob_bank,core_area_um2,7535.44
rob_bank,die_area_um2,7724.34
rob_bank,excepted_endpoints,0
rob_bank,exceptions,6
rob_bank,hold_slack_ns,0.014327
rob_bank,period_ns,1.111
rob_bank,power_mw,15.2614
rob_bank,setup_slack_ns,0.101929
rob_bank,synth_cells,17342
rob_bank,timed_endpoints,34703
rob_bank,wire_length_um,167550
rob_top,bench_line_rate_pct,99.5
rob_top,bench_same_id_gap_cycles,3
rob_top,cell_area_um2,3023.72
rob_top,core_area_um2,100629
rob_top,die_area_um2,108815
rob_top,excepted_endpoints,1028
rob_top,exceptions,17
rob_top,hold_slack_ns,0.014013
rob_top,max_delays_ns,6.111
rob_top,period_ns,1.111
rob_top,power_mw,140.162
rob_top,setup_slack_ns,0.143818
rob_top,synth_cells,11935
rob_top,timed_endpoints,39760
rob_top,wire_length_um,759208
