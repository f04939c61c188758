# Top ECO steps

# List a net's pins with their cells' places
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
  }]
}

# Route again every net whose pins changed since the last route
proc route_changed {pins_before drc_report} {
  set block [ord::get_db_block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "Top ECO1: $touched nets to route"
  global_route -end_incremental
  repair_antennas -iterations 3
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    utl::error FLW 976 "Top ECO1: the router left violations, see $drc_report"
  }
  return $touched
}

# Extract the routed wires and report every scene
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    puts [format "Top ECO1: %s %-14s setup WNS %7.1f ps, hold WNS %7.1f ps" $name $scene_name \
      [worst_slack -max -scene $scene_name] [worst_slack -min -scene $scene_name]]
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts "Top ECO1: $name [regexp -all {\(VIOLATED\)} $text] slew, load or fanout misses"
}
