# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set port_offset $::env(SCAN_PORT_OFFSET)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Map every register to its clock
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [get_full_name $cell] [get_name $clock]
  }
}

# Collect the scan flops of each clock
set flops {}
foreach clock $::env(SCAN_CLOCKS) {
  set domain {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFHx1* [[$inst getMaster] getName]]} {
      lappend domain $inst
    }
  }
  dict set flops $clock $domain
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell a flop whose data comes from another clock or an asynchronous port,
# such as a synchronizer's first stage
set async_ports [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : {}}]
proc crosses_domain {inst clock_of async_ports} {
  set clock [dict get $clock_of [$inst getName]]
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      if {[get_full_name $start] in $async_ports} {
        return 1
      }
      continue
    }
    regsub {/[^/]+$} [get_full_name $start] "" name
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock} {
      return 1
    }
  }
  return 0
}

# Find the edge that holds the scan ports
set die [$block getDieArea]
set scan_in_pin [$block findBTerm "scan_in\[$port_offset\]"]
lassign [$scan_in_pin getFirstPinLocation] status pin_x pin_y
set from_south [expr {$pin_y < ([$die yMin] + [$die yMax]) / 2}]

# Order each clock's flops through vertical strips, away from the port edge
# on the west half of a strip and back on the east half
proc strip_order {insts strips from_south} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [center $inst] 0]}]]
  set total [llength $by_x]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $by_x [expr {$s * $total / $strips}] [expr {($s + 1) * $total / $strips - 1}]]
    set half [expr {[llength $strip] / 2}]
    set out [lmap item [lrange $strip 0 [expr {$half - 1}]] {list [lindex $item 0] [lindex [center [lindex $item 0]] 1]}]
    set back [lmap item [lrange $strip $half end] {list [lindex $item 0] [lindex [center [lindex $item 0]] 1]}]
    set up [expr {$from_south ? "-increasing" : "-decreasing"}]
    set down [expr {$from_south ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $up -index 1 $out] {
      lappend order [lindex $item 0]
    }
    foreach item [lsort -integer $down -index 1 $back] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

set order {}
set main_count [llength [dict get $flops [lindex $::env(SCAN_CLOCKS) 0]]]
dict for {clock domain} $flops {
  set strips [expr {max(1, round($chain_count * [llength $domain] / double($main_count)))}]
  lappend order {*}[strip_order $domain [expr {min($strips, $chain_count)}] $from_south]
}

# Hand the strips, west to east, to the chains in the order of their scan_in pins
set by_pin {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [[$block findBTerm "scan_in\[[expr {$port_offset + $k}]\]"] getFirstPinLocation] status x y
  lappend by_pin [list $k $x]
}
set slot_of [dict create]
set slot 0
foreach item [lsort -integer -index 1 $by_pin] {
  dict set slot_of [lindex $item 0] $slot
  incr slot
}

# Cut the order into chains of equal length
set total [llength $order]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set slot [dict get $slot_of $k]
  set chain [lrange $order [expr {$slot * $total / $chain_count}] [expr {($slot + 1) * $total / $chain_count - 1}]]

  # Keep a synchronizer first stage from ending the chain
  for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
    if {![crosses_domain [lindex $chain $i] $clock_of $async_ports]} {
      break
    }
    puts "Scan: [[lindex $chain $i] getName] takes data from another clock or an asynchronous input, so it does not end chain $k"
  }
  if {$i != [llength $chain] - 1} {
    set last [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $last
  }
  lappend chains $chain
}

# Remove the tie cells and buffers that held a scan output low
proc drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        return
      }
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] <= 1} {
        drop_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Take a scan output off the net that held it low, and give it the chain's net
proc take_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      drop_driver $old
      odb::dbNet_destroy $old
    }
  }
  if {$net eq ""} {
    set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_chain"]
  }
  $bterm connect $net
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Add a lockup latch, transparent while the clock is low, behind a flop
proc add_lockup {name after master output} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master $name]
  lassign [$after getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [output_net $after QN]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_q"]
  }
  [$latch findITerm Q] connect $output
  return $latch
}

# Stitch the chains and write their definitions
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain index scan_in scan_out flops lockups"
puts $chain_file "# element chain position instance clock output"
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set in_port "scan_in\[[expr {$port_offset + $k}]\]"
  set out_port "scan_out\[[expr {$port_offset + $k}]\]"
  set elements {}
  set previous_net [port_net $in_port]
  set previous ""
  set lockups 0
  foreach inst $chain {
    set clock [dict get $clock_of [$inst getName]]
    if {$previous ne "" && [dict get $clock_of [$previous getName]] ne $clock} {
      set latch [add_lockup "scan_lockup_${k}_$lockups" $previous $lockup_master ""]
      lappend elements [list [$latch getName] [dict get $clock_of [$previous getName]] Q]
      set previous_net [[$latch findITerm Q] getNet]
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    lappend elements [list [$inst getName] $clock QN]
    set previous_net [output_net $inst QN]
    set previous $inst
  }
  if {$::env(SCAN_LOCKUP_AT_END)} {
    set out_net [take_port $out_port ""]
    set latch [add_lockup "scan_lockup_${k}_end" $previous $lockup_master $out_net]
    lappend elements [list [$latch getName] [dict get $clock_of [$previous getName]] Q]
    incr lockups
  } else {
    take_port $out_port $previous_net
  }
  puts $chain_file "chain $k $in_port $out_port [llength $chain] $lockups"
  set position 0
  foreach element $elements {
    puts $chain_file "element $k $position [join $element]"
    incr position
  }
  lappend lengths [llength $chain]
}
close $chain_file

# Tie the new latches to the supply nets
global_connect

# Keep the lockup latches through later repair
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan: $chain_count chains of $shortest to $longest flops, written to $::env(SCAN_CHAIN_FILE)"
