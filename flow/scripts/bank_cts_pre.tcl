# Bank clock tree set-up

# Price clock wires on M5, where the tree is routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Find the BIST select's repeaters and the polarity that each load takes
set block [ord::get_db_block]
set select [$block findInst [get_full_name [get_cells -hierarchical {*u_bist?sel?_*DFF*}]]]
set root [[$select findITerm QN] getNet]
set repeaters {}
set true_loads {}
set inverted_loads {}
set front [list [list $root 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net inverted
    if {[llength [$net getBTerms]]} {
      utl::error FLW 940 "BIST select: net [$net getName] reaches a port."
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)x} $master] && ![$inst isDoNotTouch]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      } elseif {$inverted} {
        lappend inverted_loads $iterm
      } else {
        lappend true_loads $iterm
      }
    }
  }
  set front $next
}
puts "BIST select: [llength $true_loads] loads on QN, [llength $inverted_loads] inverted, [llength $repeaters] repeaters removed"

# Take apart the repeaters that placement grew on the select, and hang the
# loads on the flop and on one inverter beside it, so that design repair
# builds the tree from the loads alone
foreach iterm [concat $true_loads $inverted_loads] {
  $iterm disconnect
}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $true_loads {
  $iterm connect $root
}
if {[llength $inverted_loads]} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_R] bist_select_inverter]
  lassign [$select getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set inverted [odb::dbNet_create $block bist_select_inverted]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $inverted
  foreach iterm $inverted_loads {
    $iterm connect $inverted
  }
  global_connect
}

# Put a buffer at each scan output, between the port and the lockup latch
# that the stitch left on it, and keep it through later repair. This is done
# by hand, moving the port to a new net, because the latch is held dont_touch.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set latched [$bterm getNet]
  set index [regsub -all {\D} [$bterm getName] ""]
  $bterm disconnect
  set output [odb::dbNet_create $block scan_out_buffered_$index]
  $bterm connect $output
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $latched
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
}
global_connect

# Buffer the select anew and legalize the new cells
estimate_parasitics -placement
repair_design
detailed_placement
