# Top report at global route

set ::top_stage grt
source [file join [file dirname [info script]] top_route_report.tcl]
