name,figure,value
rob_bank,bench_line_rate_pct,99.5
rob_bank,bench_same_id_gap_cycles,3
rob_bank,cell_area_um2,2974.71
rob_bank,core_area_um2,7535.44
rob_bank,die_area_um2,7724.34
rob_bank,excepted_endpoints,0
rob_bank,exceptions,6
rob_bank,hold_slack_ns,0.013344
rob_bank,period_ns,1.111
rob_bank,power_mw,15.3309
rob_bank,setup_slack_ns,0.097387
rob_bank,synth_cells,17342
rob_bank,timed_endpoints,34703
rob_bank,wire_length_um,168478
rob_top,bench_line_rate_pct,99.5
rob_top,bench_same_id_gap_cycles,3
rob_top,cell_area_um2,2861.44
rob_top,core_area_um2,100629
rob_top,die_area_um2,108815
rob_top,excepted_endpoints,632
rob_top,exceptions,17
rob_top,hold_slack_ns,0.008919
rob_top,max_delays_ns,6.111
rob_top,period_ns,1.111
rob_top,power_mw,140.354
rob_top,setup_slack_ns,0.104484
rob_top,synth_cells,11113
rob_top,timed_endpoints,38584
rob_top,wire_length_um,751608
rob_top_eco1,bench_line_rate_pct,99.5
rob_top_eco1,bench_same_id_gap_cycles,3
rob_top_eco1,cell_area_um2,3047.21
rob_top_eco1,core_area_um2,100629
rob_top_eco1,die_area_um2,108815
rob_top_eco1,excepted_endpoints,1020
rob_top_eco1,exceptions,17
rob_top_eco1,hold_slack_ns,0.010607
rob_top_eco1,max_delays_ns,6.111
rob_top_eco1,period_ns,1.111
rob_top_eco1,power_mw,140.574
rob_top_eco1,setup_slack_ns,0.031094
rob_top_eco1,synth_cells,11845
rob_top_eco1,timed_endpoints,39475
rob_top_eco1,wire_length_um,768109
