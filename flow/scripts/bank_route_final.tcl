# Bank report on extracted wires

source [file join [file dirname [info script]] bank_cts_modes.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::bank_stage final
source [file join [file dirname [info script]] bank_route_report.tcl]
