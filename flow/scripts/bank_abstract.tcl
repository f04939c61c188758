# Bank views

set corner $::env(ABSTRACT_CORNER)
set folder $::env(ABSTRACT_DIR)

# Write the abstract from the placed bank
if {$corner eq "lef"} {
  read_db $::env(RESULTS_DIR)/3_place.odb
  write_abstract_lef -bloat_occupied_layers $folder/rob_bank.lef
  exit
}

# Read one corner's libraries only, so that no other corner leaks into the view
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Drop the driving cells, which the view would count into every arc
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set views_sdc $folder/rob_bank_views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

read_sdc $views_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rob_bank_$corner -cell_name rob_bank $folder/rob_bank_$corner.lib
