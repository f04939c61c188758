# Top functional ECO of release 1.1

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source [file join [file dirname [info script]] top_cts_modes.tcl]
source [file join [file dirname [info script]] top_eco1_procs.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
puts "Top ECO1: [llength $eco_registers] registers, [llength $eco_gates] gates and [llength $eco_endpoints] endpoints in the patch"

# Note each start cell's master and place, and each net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Take the fill out, so that the new cells find free sites
remove_fillers
global_route -start_incremental

# Find the database net that a patch reference names. An input port that
# feeds only its port buffer is taken behind that buffer.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 970 "Top ECO1: no cell $name in the released database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 971 "Top ECO1: unknown reference $reference"
}

# Add the new registers as scan flops of their threshold voltage
set new_flops {}
foreach item $eco_registers {
  lassign $item name master pins
  regsub {^DFFHQNx[0-9]+} $master SDFHx1 scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "Top ECO1: could not add $name ($scan_master)"
  }
  dict for {pin reference} $pins {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [eco_net $reference]
    }
  }
  lappend new_flops $inst
}

# Add the gates of the changed cones
foreach item $eco_gates {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "Top ECO1: could not add $name ($master)"
  }
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}

# Move the changed endpoints onto their new cones
foreach item $eco_endpoints {
  lassign $item name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}

# Sweep the gates that drive nothing now, and the nets that they leave
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
proc sweep {} {
  set block [ord::get_db_block]
  set removed {}
  set sweeping 1
  while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]
          || ![drives_nothing $inst]} {
        continue
      }
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set sweeping 1
    }
  }
  return $removed
}
set removed [sweep]
puts "Top ECO1: swept [llength $removed] cells that drove nothing"

# Place each new cell at the mean of the cells that it connects to, over a
# few rounds, starting from the placed ones. Nets of more than 24 pins count
# only for a cell that has no other.
set new_cells [lmap item [concat $eco_registers $eco_gates] {$block findInst [lindex $item 0]}]
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc neighbour_mean {inst position start_cells fanout_limit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $position [$neighbour getName]]} {
        lassign [dict get $position [$neighbour getName]] x y
      } elseif {[dict exists $start_cells [$neighbour getName]]} {
        lassign [center $neighbour] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set position [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set mean [neighbour_mean $inst $position $start_cells 24]
    if {$mean eq ""} {
      set mean [neighbour_mean $inst $position $start_cells 1000000]
    }
    if {$mean ne ""} {
      dict set position [$inst getName] $mean
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $position [$inst getName]]} {
    utl::error FLW 974 "Top ECO1: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $position [$inst getName]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Spread the new cells from there by placement, holding every start cell
# where it stands, and legalize them. The register port sits in the densest
# part of the spine, beside the keep-out, where the patch at the mean of its
# neighbours left 4,200 routing violations and 80 tracks of overflow, while
# the spine east of it is nearly empty. Two empty sites on each side of a new
# cell keep its pins apart.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_placement -incremental -routability_driven -density 0.5
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 2 -right 2
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0.0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [center $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "Top ECO1: placed %d new cells, the farthest %.1f um from its aim" [llength $new_cells] \
  [expr {$moved / [$block getDbUnitsPerMicron]}]]

# Clock each new flop from a leaf of the core clock tree, and take its scan
# enable, from the nearest flop on that tree. A leaf takes at most four new
# flops, to keep its slew.
set leaf_flops {}
foreach inst $held {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [regexp {^clknet_leaf_[0-9]+_clk$} [$clock_net getName]]} {
      lappend leaf_flops [list $inst {*}[center $inst]]
    }
  }
}
set leaf_of [dict create]
foreach flop $new_flops {
  lassign [center $flop] x y
  set best ""
  set best_distance 1e12
  foreach item $leaf_flops {
    lassign $item other other_x other_y
    set leaf_name [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $leaf_of $leaf_name] && [llength [dict get $leaf_of $leaf_name]] >= 4} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  dict lappend leaf_of [$leaf getName] [$flop getName]
}
dict for {leaf flops} $leaf_of {
  puts "Top ECO1: $leaf clocks [llength $flops] new flops, [llength [[$block findNet $leaf] getITerms]] pins now"
}

# Read the release's chains in the order of their scan_in pins, west to east
set chain_file [open $::env(ECO_CHAINS_IN)]
set old_chains [dict create]
while {[gets $chain_file line] >= 0} {
  if {[lindex $line 0] eq "element"} {
    lassign $line kind chain position name clock output
    dict lappend old_chains $chain [list $name $clock $output]
  }
}
close $chain_file
set chain_count [dict size $old_chains]
set by_pin {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [[$block findBTerm "scan_in\[$k\]"] getFirstPinLocation] found x y
  lappend by_pin [list $k $x]
}
set slots [lmap item [lsort -integer -index 1 $by_pin] {lindex $item 0}]
set order {}
foreach k $slots {
  lappend order {*}[dict get $old_chains $k]
}

# Insert each new flop where it lengthens the order least, between two core
# clock flops, so that no chain changes clock for it
proc element_center {element} {
  return [center [[ord::get_db_block] findInst [lindex $element 0]]]
}
foreach flop $new_flops {
  lassign [center $flop] x y
  set best -1
  set best_cost 1e12
  for {set i 0} {$i < [llength $order] - 1} {incr i} {
    set before [lindex $order $i]
    set after [lindex $order [expr {$i + 1}]]
    if {[lindex $before 1] ne "clk" || [lindex $after 1] ne "clk" || [lindex $before 2] ne "QN" || [lindex $after 2] ne "QN"} {
      continue
    }
    lassign [element_center $before] before_x before_y
    lassign [element_center $after] after_x after_y
    set cost [expr {abs($before_x - $x) + abs($before_y - $y) + abs($after_x - $x) + abs($after_y - $y) \
      - abs($after_x - $before_x) - abs($after_y - $before_y)}]
    if {$cost < $best_cost} {
      set best $i
      set best_cost $cost
    }
  }
  set order [linsert $order [expr {$best + 1}] [list [$flop getName] clk QN]]
}

# Cut the order into chains of equal length again. A lockup latch stays with
# the flop before it.
set flop_total 0
foreach element $order {
  if {[lindex $element 2] eq "QN"} {
    incr flop_total
  }
}
set new_chains [dict create]
set index 0
set flops_seen 0
foreach element $order {
  if {[lindex $element 2] eq "QN"} {
    while {$flops_seen >= ($index + 1) * $flop_total / $chain_count} {
      incr index
    }
    incr flops_seen
  }
  dict lappend new_chains [lindex $slots $index] $element
}

# Keep a flop whose data comes from another clock or an asynchronous input,
# such as a synchronizer's first stage, from ending a chain
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}
proc crosses_domain {name clock_of} {
  set clock [dict get $clock_of $name]
  foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      if {[get_full_name $start] in {rst_n cfg_rst_n}} {
        return 1
      }
      continue
    }
    regsub {/[^/]+$} [get_full_name $start] "" start_name
    if {[dict exists $clock_of $start_name] && [dict get $clock_of $start_name] ne $clock} {
      return 1
    }
  }
  return 0
}
dict for {k chain} $new_chains {
  for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
    set element [lindex $chain $i]
    if {[lindex $element 2] eq "QN" && ![crosses_domain [lindex $element 0] $clock_of]} {
      break
    }
  }
  if {$i != [llength $chain] - 1} {
    set last [lindex $chain $i]
    puts "Top ECO1: [lindex [lindex $chain end] 0] crosses clocks, so [lindex $last 0] ends chain $k"
    dict set new_chains $k [concat [lreplace $chain $i $i] [list $last]]
  }
}

# Tell each element's scan input before the change
proc element_output {element} {
  set inst [[ord::get_db_block] findInst [lindex $element 0]]
  return [[$inst findITerm [lindex $element 2]] getNet]
}
set scan_in_net [dict create]
set scan_out_end [dict create]
dict for {k chain} $old_chains {
  set first [[ord::get_db_block] findInst [lindex [lindex $chain 0] 0]]
  dict set scan_in_net $k [[$first findITerm SI] getNet]
  dict set scan_out_end $k [lindex $chain end]
}
proc predecessors {chains} {
  set links [dict create]
  dict for {k chain} $chains {
    set before "scan_in $k"
    foreach element $chain {
      dict set links [lindex $element 0] $before
      set before [list element $element]
    }
  }
  return $links
}
set old_links [predecessors $old_chains]
set new_links [predecessors $new_chains]

# Note each element's scan input net and its successor in the release
proc scan_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [$inst findITerm [expr {[string match scan_lockup_* $name] ? "D" : "SI"}]]
}
set old_input [dict create]
set old_next [dict create]
dict for {k chain} $old_chains {
  set before ""
  foreach element $chain {
    set name [lindex $element 0]
    dict set old_input $name [[scan_input $name] getNet]
    if {$before ne ""} {
      dict set old_next $before $name
    }
    set before $name
  }
}
set new_names [lmap flop $new_flops {$flop getName}]

# Join each element whose predecessor changed to its new predecessor. The
# first new flop behind a released element takes over the net, with its hold
# buffers, that led from that element to its old successor.
set relinked 0
dict for {name before} $new_links {
  if {[dict exists $old_links $name] && [dict get $old_links $name] eq $before} {
    continue
  }
  set iterm [scan_input $name]
  $iterm disconnect
  if {[lindex $before 0] eq "scan_in"} {
    $iterm connect [dict get $scan_in_net [lindex $before 1]]
  } else {
    set previous [lindex [lindex $before 1] 0]
    if {$name in $new_names && $previous ni $new_names && [dict exists $old_next $previous]} {
      $iterm connect [dict get $old_input [dict get $old_next $previous]]
    } else {
      $iterm connect [element_output [lindex $before 1]]
    }
  }
  incr relinked
}

# Move each scan output whose last element changed to the new last one. The
# port is driven from the old last element through buffers and inverters, of
# which the first ones may also drive logic, so the new element takes over
# the path only at the first cell, seen from the port, whose input net has
# other loads too. The chain definitions trace the inversions that remain.
dict for {k chain} $new_chains {
  set old_end [dict get $scan_out_end $k]
  set new_end [lindex $chain end]
  if {$old_end eq $new_end} {
    continue
  }
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set net [$bterm getNet]
  set old_net [element_output $old_end]
  set take ""
  while {$net ne $old_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      utl::error FLW 975 "Top ECO1: scan_out\[$k\] is not driven from its last element through buffers"
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    set take $input
    if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
      break
    }
  }
  if {$take eq ""} {
    $bterm disconnect
    $bterm connect [element_output $new_end]
  } else {
    $take disconnect
    $take connect [element_output $new_end]
  }
  incr relinked
}
puts "Top ECO1: $relinked scan links changed"

# Sweep the buffers of the links that changed
set removed [concat $removed [sweep]]
puts "Top ECO1: [llength $removed] cells removed in all"

# Write the new chain definitions
set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# chain index scan_in scan_out flops lockups"
puts $chain_file "# element chain position instance clock output"
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [dict get $new_chains $k]
  set flops [llength [lsearch -all -index 2 $chain QN]]
  set lockups [expr {[llength $chain] - $flops}]
  puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] $flops $lockups"
  set position 0
  foreach element $chain {
    puts $chain_file "element $k $position [join $element]"
    incr position
  }
  lappend lengths $flops
}
close $chain_file
puts "Top ECO1: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, written to $::env(ECO_CHAINS_OUT)"

# Tie the new cells to the supplies
global_connect

# Route again every net whose pins changed
set rerouted [route_changed $pins_before $::env(REPORTS_DIR)/6_0_eco1_drc.rpt]
set rerouted_file [open $::env(RESULTS_DIR)/6_0_eco1_rerouted.txt w]
puts $rerouted_file $rerouted
close $rerouted_file

# Extract the routed wires and report every scene
eco_extract 6_0_eco1_patched

# Report the worst paths of the patched layout
foreach scene {slow shift_fast} {
  report_checks -scene $scene -path_delay [expr {$scene eq "slow" ? "max" : "min"}] -group_path_count 5 -format end
  report_checks -scene $scene -path_delay [expr {$scene eq "slow" ? "max" : "min"}] -fields {slew cap fanout} -digits 1
}

# Save the patched layout, with the removed cells and the start cells'
# masters and places
set removed_file [open $::env(RESULTS_DIR)/6_0_eco1_removed.txt w]
foreach name [lsort -unique $removed] {
  puts $removed_file $name
}
close $removed_file
set start_file [open $::env(RESULTS_DIR)/6_0_eco1_start.txt w]
dict for {name item} $start_cells {
  puts $start_file "$name [lindex $item 0] [join [lindex $item 1]]"
}
close $start_file
write_db $::env(RESULTS_DIR)/6_0_eco1_patched.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco1_patched.sdc
