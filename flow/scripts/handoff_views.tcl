# Hand-off views of one level

set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
set folder $::env(HANDOFF_DIR)
set started [clock seconds]
proc progress {text} {
  puts "handoff views $::level $::step: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the final layout from its DEF
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
progress "read $::env(HANDOFF_DEF)"

# Write the abstract
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  progress "wrote $folder/$level.lef"
  exit
}

# Extract one corner's wires, with the platform's via resistance
if {$step eq "spef"} {
  set corner $::env(HANDOFF_CORNER)
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
  source $::env(HANDOFF_SET_RC)
  define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL_[string toupper $corner]) $corner
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $folder/${level}_$corner.spef
  if {![file exists $folder/${level}_$corner.spef]} {
    error "handoff views: the extraction wrote no SPEF"
  }
  progress "wrote $folder/${level}_$corner.spef"
  exit
}

# Write one corner's timing view, with only that corner's libraries read,
# since with several corners loaded the fast view takes the slow
# clock-to-output delays
if {$step eq "lib"} {
  set corner $::env(HANDOFF_CORNER)
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
  read_spef $folder/${level}_$::env(HANDOFF_WIRES_[string toupper $corner]).spef

  # Copy the func constraints without port drivers, which the view would count
  # into every arc, and without case analysis, so that the chip can time test_mode
  # and scan_en in each of its own modes
  set source [open $::env(HANDOFF_SDC)]
  set views_sdc $folder/logs/${level}_views_$corner.sdc
  set target [open $views_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  set ::clock_tree_built 1
  set ::MODE func
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  report_clock_latency
  write_timing_model -library_name ${level}_$corner -cell_name $level $folder/${level}_$corner.lib
  progress "wrote $folder/${level}_$corner.lib"
  exit
}

# Write one mode's constraints at one corner as numbers. The port budgets
# count from the register nearest the mean clock arrival, which differs by
# corner, so each corner gets its own file, as sign-off reads each alone.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
  read_spef $folder/${level}_$::env(HANDOFF_WIRES_[string toupper $corner]).spef
  progress "read the $corner corner"

  set ::clock_tree_built 1
  set ::MODE $mode
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp -digits 4 $folder/${level}_${mode}_$corner.sdc
  progress "wrote $folder/${level}_${mode}_$corner.sdc"
  exit
}

error "handoff views: unknown step '$step'"
