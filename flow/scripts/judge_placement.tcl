# Placed timing and congestion of one mode

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst paths at the slow corner
set mode $::env(MODE)
set report $::env(REPORTS_DIR)/judge_$mode.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set summary [format "%-8s %-8s WNS %8.1f ps  TNS %10.1f ps" $::env(DESIGN_NAME) $mode $wns $tns]

# Estimate congestion with a global route in the functional mode
if {$mode eq "func"} {
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/judge_congestion.rpt -verbose
}

set file [open $::env(REPORTS_DIR)/judge_$mode.summary w]
puts $file $summary
close $file
puts $summary
