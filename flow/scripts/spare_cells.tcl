# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)

# Find the region: below the macros in the bank, between the two bank rows at the top
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set region_x1 [$core xMin]
set region_x2 [$core xMax]
set region_y1 [$core yMin]
set region_y2 [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  switch $::env(SPARE_REGION) {
    logic {
      set region_y2 [expr {min($region_y2, [$box yMin])}]
    }
    spine {
      if {[$box yMin] > $middle} {
        set region_y2 [expr {min($region_y2, [$box yMin])}]
      } else {
        set region_y1 [expr {max($region_y1, [$box yMax])}]
      }
    }
    default {
      utl::error FLW 970 "Spare cells: unknown region $::env(SPARE_REGION)"
    }
  }
}

# Lay the grid: nodes half a pitch either side of the centre and every pitch beyond
proc spare_nodes {low high center pitch} {
  set nodes {}
  set first [expr {int(ceil(($low - $center) / double($pitch) - 0.5))}]
  for {set k $first} {$center + ($k + 0.5) * $pitch < $high} {incr k} {
    set node [expr {round($center + ($k + 0.5) * $pitch)}]
    if {$node > $low} {
      lappend nodes $node
    }
  }
  return $nodes
}
set center_x [expr {($region_x1 + $region_x2) / 2}]
if {[info exists ::env(SPARE_CENTER_X)]} {
  set center_x [expr {round($::env(SPARE_CENTER_X) * [[$block getDieArea] dx])}]
}
set center_y [expr {($region_y1 + $region_y2) / 2}]
set nodes_x [spare_nodes $region_x1 $region_x2 $center_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]]
set nodes_y [spare_nodes $region_y1 $region_y2 $center_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]]

# Collect the row segments inside the region, by row
set segments [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $region_y1 || [$box yMax] > $region_y2 || [$box xMax] <= $region_x1 || [$box xMin] >= $region_x2} {
    continue
  }
  set row_height [$box dy]
  lassign [$row getOrigin] origin_x origin_y
  dict lappend segments [$box yMin] [list [expr {max([$box xMin], $region_x1)}] [expr {min([$box xMax], $region_x2)}] \
    $origin_x [[$row getSite] getWidth] [$row getOrient]]
}
if {[dict size $segments] == 0} {
  utl::error FLW 971 "Spare cells: no rows in the $::env(SPARE_REGION) region"
}

# Mark what a spare cell must not overlap: fixed cells such as macros and taps,
# with their halos, and hard and soft placement blockages
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $segments]]
set first_row [lindex $row_ys 0]
set occupied [dict create]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set low [expr {max(0, ($y1 - $first_row) / $row_height)}]
  set high [expr {($y2 - $first_row - 1) / $row_height}]
  for {set index $low} {$index <= $high} {incr index} {
    set row_y [expr {$first_row + $index * $row_height}]
    if {[dict exists $segments $row_y] && $x1 < $region_x2 && $x2 > $region_x1} {
      dict lappend occupied $row_y [list $x1 $x2]
    }
  }
}

# Find the free site nearest a target in one row, or an empty list
proc spare_free_x {segments intervals target width} {
  set best {}
  foreach segment $segments {
    lassign $segment low high origin site
    set candidates [list [expr {$origin + round(($target - $origin) / double($site)) * $site}]]
    foreach interval $intervals {
      lassign $interval start end
      lappend candidates [expr {$origin + int(ceil(($end - $origin) / double($site))) * $site}]
      lappend candidates [expr {$origin + int(floor(($start - $width - $origin) / double($site))) * $site}]
    }
    foreach x $candidates {
      if {$x < $low || $x + $width > $high} {
        continue
      }
      set clear 1
      foreach interval $intervals {
        if {$x < [lindex $interval 1] && [lindex $interval 0] < $x + $width} {
          set clear 0
          break
        }
      }
      if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
  }
  return $best
}

# Read the cell mix, and count the inputs that the tie cells hold
set mix {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 972 "Spare cells: no master $name"
  }
  lappend mix $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 973 "Spare cells: no tie cell $::env(SPARE_TIE)"
}
set tie_fanout $::env(SPARE_TIE_FANOUT)
proc spare_pins {master io_type} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io_type} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
set inputs 0
foreach {master count} $mix {
  incr inputs [expr {$count * [llength [spare_pins $master INPUT]]}]
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set tie_output [lindex [spare_pins $tie_master OUTPUT] 0]

# Place one cluster at each node, widest cells first, each at the free site
# nearest the node
set clusters 0
set cells 0
set worst 0
for {set j 0} {$j < [llength $nodes_y]} {incr j} {
  for {set i 0} {$i < [llength $nodes_x]} {incr i} {
    set node_x [lindex $nodes_x $i]
    set node_y [lindex $nodes_y $j]
    set cluster "${prefix}x${i}_y${j}"
    set queue {}
    foreach {master count} $mix {
      set kind [string tolower [regsub {_ASAP7.*} [$master getName] ""]]
      for {set n 0} {$n < $count} {incr n} {
        lappend queue [list $master ${kind}_$n [$master getWidth]]
      }
    }
    for {set n 0} {$n < $ties} {incr n} {
      lappend queue [list $tie_master tie_$n [$tie_master getWidth]]
    }
    set queue [lsort -integer -decreasing -index 2 $queue]
    set nearest_rows [lsort -integer -index 1 [lmap row_y $row_ys {
      list $row_y [expr {abs($row_y + $row_height / 2 - $node_y)}]
    }]]

    set placed {}
    set tie_insts {}
    foreach item $queue {
      lassign $item master label width
      set best {}
      foreach candidate $nearest_rows {
        lassign $candidate row_y distance_y
        if {$best ne "" && $distance_y >= [lindex $best 0]} {
          break
        }
        set intervals [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        set x [spare_free_x [dict get $segments $row_y] $intervals [expr {$node_x - $width / 2}] $width]
        if {$x eq ""} {
          continue
        }
        set distance [expr {$distance_y + abs($x + $width / 2 - $node_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y]
        }
      }
      if {$best eq ""} {
        utl::error FLW 974 "Spare cells: no free site for $cluster"
      }
      lassign $best distance x row_y
      set worst [expr {max($worst, $distance)}]
      set orient [lindex [dict get $segments $row_y] 0 4]
      set inst [odb::dbInst_create $block $master ${cluster}_$label]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      # FIRM is the database's name for DEF's FIXED
      $inst setPlacementStatus FIRM
      dict lappend occupied $row_y [list $x [expr {$x + $width}]]
      lappend placed $inst
      if {$master eq $tie_master} {
        lappend tie_insts $inst
      }
      incr cells
    }

    # Tie every input low, a few inputs to each tie cell, and leave outputs open
    set tie_nets {}
    foreach tie $tie_insts {
      set net [odb::dbNet_create $block ${cluster}_tie[llength $tie_nets]]
      [$tie findITerm $tie_output] connect $net
      lappend tie_nets $net
    }
    set loads 0
    foreach inst $placed {
      foreach pin [spare_pins [$inst getMaster] INPUT] {
        [$inst findITerm $pin] connect [lindex $tie_nets [expr {$loads / $tie_fanout}]]
        incr loads
      }
    }

    # Keep the cluster out of repair and sizing. The database refuses a new
    # connection to a dont_touch cell or net, so this comes last.
    foreach inst $placed {
      $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr clusters
  }
}

# Tie the new cells to the supplies
global_connect

puts [format "Spare cells: %d clusters of %d cells, %d in all, on a %.1f x %.1f um grid over the %s region, every cell within %.1f um of its node" \
  $clusters [expr {$cells / $clusters}] $cells $::env(SPARE_PITCH_X) $::env(SPARE_PITCH_Y) $::env(SPARE_REGION) \
  [expr {$worst / double($dbu)}]]
