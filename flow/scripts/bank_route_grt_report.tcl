# Bank report at global route

set ::bank_stage grt
source [file join [file dirname [info script]] bank_route_report.tcl]
