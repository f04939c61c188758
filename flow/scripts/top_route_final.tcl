# Top report on extracted wires

source [file join [file dirname [info script]] top_cts_modes.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::top_stage final
source [file join [file dirname [info script]] top_route_report.tcl]
