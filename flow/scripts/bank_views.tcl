# Bank hand-off views

set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set design $::env(RESULTS_DIR)/6_final.odb

# Write the abstract
if {$corner eq "lef"} {
  read_db $design
  write_abstract_lef -bloat_occupied_layers $folder/rob_bank.lef
  puts "Bank views: wrote $folder/rob_bank.lef"
  exit
}

# Read the libraries of this corner alone, since a view written with several
# corners loaded takes the slow clock to output at every corner
set libraries [dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $design
read_spef $::env(RESULTS_DIR)/6_final.spef

# Copy the func constraints without the port drivers, which the view would
# count into every arc, and without case analysis, so that the top can time
# test_mode and scan_en in each of its own modes
set source [open $::env(BANK_CONSTRAINTS)]
set views_sdc $folder/rob_bank_views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    puts $target $line
  }
}
close $source
close $target

# Time the built tree, with its insertion delay in the view
set ::clock_tree_built 1
set ::MODE func
read_sdc $views_sdc
set_propagated_clock [all_clocks]
report_clock_latency
write_timing_model -library_name rob_bank_$corner -cell_name rob_bank $folder/rob_bank_$corner.lib
puts "Bank views: wrote $folder/rob_bank_$corner.lib"
