# Bank ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] bank_cts_modes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Copy a SPEF without the nets that touch an instance whose name holds an
# escaped character, which is every register of the netlist. Sign-off's reader
# matches no pin on such names, so it times these nets without their wires,
# and the early side of the ECO's timing does the same.
proc eco_signoff_spef {source target} {
  set input [open $source]
  set output [open $target w]
  set escaped [dict create]
  set block {}
  set drop 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name] && [string first "\\" $name] >= 0} {
      dict set escaped $id 1
    }
    if {[string match {\*D_NET *} $line]} {
      set block [list $line]
      set drop 0
      continue
    }
    if {[llength $block]} {
      lappend block $line
      if {[regexp {^\*[IP] \*(\d+):} $line -> id] && [dict exists $escaped $id]} {
        set drop 1
      }
      if {$line eq "*END"} {
        if {$drop} {
          incr dropped
        } else {
          puts $output [join $block \n]
        }
        set block {}
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  puts "Bank ECO: $dropped nets left out of the early side, as sign-off reads them"
}

# Time the routed wires in every mode and corner
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  eco_signoff_spef $::env(RESULTS_DIR)/$name.spef $::env(RESULTS_DIR)/${name}_early.spef
  read_spef -max $::env(RESULTS_DIR)/$name.spef
  read_spef -min $::env(RESULTS_DIR)/${name}_early.spef
}

proc eco_misses {setup_margin hold_margin} {
  set setup 1e9
  set hold 1e9
  foreach scene [get_scenes] {
    set setup [expr {min($setup, [worst_slack -max -scene [get_name $scene]])}]
    set hold [expr {min($hold, [worst_slack -min -scene [get_name $scene]])}]
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical [regexp -all {\(VIOLATED\)} $text]
  puts [format "Bank ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew, load or fanout misses" $setup $hold $electrical]
  return [expr {$setup < $setup_margin || $hold < $hold_margin || $electrical > 0}]
}

eco_extract 6_0_eco_before
if {![eco_misses $setup_margin $hold_margin]} {
  puts "Bank ECO: nothing to mend"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Note each cell's master and place, and each net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Legalize new and resized cells only, the others held where they stand
set held {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "Bank ECO: $added cells added, $resized resized, $moved moved"

# Fill the rows again before routing, as the flow does, and tie the new cells
# to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route again every net whose pins changed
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
puts "Bank ECO: $touched nets to route again"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Stop if the router left violations
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  utl::error FLW 950 "Bank ECO: the router left violations, see $drc_report"
}

# Judge the result on extracted wires
eco_extract 6_0_eco_after
eco_misses $setup_margin $hold_margin
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
