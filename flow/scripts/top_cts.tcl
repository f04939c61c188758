# Top repair after the clock tree

set ::top_stage cts

source [file join [file dirname [info script]] top_cts_modes.tcl]
estimate_parasitics -placement

# Delay the register port's tree to the core's
source [file join [file dirname [info script]] top_cts_balance.tcl]

# Repair slew and load on the built tree
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# Repair setup and hold in every mode and corner
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Report the tree and the worst paths of each scene
source [file join [file dirname [info script]] top_route_report.tcl]
