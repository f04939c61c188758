# Top timing repair of release 1.1 on the patched layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_patched.odb 6_0_eco1_patched.sdc
source [file join [file dirname [info script]] top_cts_modes.tcl]
source [file join [file dirname [info script]] top_eco1_procs.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the start cells' masters and places, and the cells that the patch
# removed
set start_cells [dict create]
set start_file [open $::env(RESULTS_DIR)/6_0_eco1_start.txt]
while {[gets $start_file line] >= 0} {
  lassign $line name master x y
  dict set start_cells $name [list $master [list $x $y]]
}
close $start_file
set removed [split [string trim [read [open $::env(RESULTS_DIR)/6_0_eco1_removed.txt]]] "\n"]

# Time the patched layout on its extracted wires
read_spef $::env(RESULTS_DIR)/6_0_eco1_patched.spef

# Tell whether a scene misses the margins or a limit
proc eco_misses {} {
  set setup 1e9
  set hold 1e9
  foreach scene [get_scenes] {
    set setup [expr {min($setup, [worst_slack -max -scene [get_name $scene]])}]
    set hold [expr {min($hold, [worst_slack -min -scene [get_name $scene]])}]
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [expr {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || [regexp {\(VIOLATED\)} $text]}]
}

# Repair slew, load, setup and hold in every mode, in rounds on extracted
# wires, with every start cell held in size and place, so that repair only
# adds buffers and sizes new cells. The first round aims setup 100 ps further,
# because the register port's paths between cfg_clk and clk must also take
# hold buffers for the scan modes, which cost that much at the slow corner.
set rerouted [string trim [read [open $::env(RESULTS_DIR)/6_0_eco1_rerouted.txt]]]
set touch_kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touch_kept $inst
  }
}
set repair_flags $::env(PNR_ECO1_REPAIR_ARGS)
for {set round 1} {$round <= 4 && [eco_misses]} {incr round} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_design
  if {$round == 1} {
    repair_timing -setup -setup_margin [expr {$::env(ECO_SETUP_MARGIN) + 100}] {*}$repair_flags
  }
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_flags

  # Legalize the cells added or resized in this round with room around them,
  # holding the others
  set added_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      lappend added_names $name
    }
  }
  set_placement_padding -instances [get_cells $added_names] -left 2 -right 2
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set rerouted [expr {$rerouted + [route_changed $pins_before $::env(REPORTS_DIR)/6_0_eco1_repair${round}_drc.rpt]}]
  eco_extract 6_0_eco1_round$round
}
foreach inst $touch_kept {
  $inst setDoNotTouch 0
}

check_antennas

# Fill the rows again and judge the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract 6_0_eco1_final
report_checks -scene slow -path_delay max -group_path_count 5 -format end
report_checks -scene shift_fast -path_delay min -group_path_count 5 -format end

# Count the cells added, removed, resized and moved against the release
set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
}
dict for {name item} $start_cells {
  if {![dict exists $present $name] && ![string match *FILLER* [lindex $item 0]] && ![string match DECAP* [lindex $item 0]]} {
    lappend removed $name
  }
}
set removed [lsort -unique $removed]
puts "Top ECO1: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, $rerouted nets routed again"

# List the removed and resized cells for the sign-off of the frozen layout
set changed_file [open $::env(RESULTS_DIR)/6_0_eco1_changed.txt w]
foreach name $removed {
  puts $changed_file "removed $name"
}
foreach name $resized {
  puts $changed_file "resized $name"
}
foreach name $moved {
  puts $changed_file "moved $name"
}
close $changed_file

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
