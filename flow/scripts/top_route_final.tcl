# Top report on extracted wires

source [file join [file dirname [info script]] top_cts_modes.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::top_stage final
source [file join [file dirname [info script]] top_route_report.tcl]

# Compare the register port's tree with the core's on extracted wires
source [file join [file dirname [info script]] top_clock_latency.tcl]
balance_report final
