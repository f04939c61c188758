name,figure,value
rob_bank,bench_line_rate_pct,99.5
rob_bank,bench_same_id_gap_cycles,3
rob_bank,cell_area_um2,2992.21
rob_bank,core_area_um2,7856.05
rob_bank,die_area_um2,8048.86
rob_bank,excepted_endpoints,0
rob_bank,exceptions,6
rob_bank,hold_slack_ns,0.010534
rob_bank,period_ns,1.111
rob_bank,power_mw,15.3995
rob_bank,setup_slack_ns,0.097033
rob_bank,synth_cells,17342
rob_bank,timed_endpoints,34703
rob_bank,wire_length_um,167539
