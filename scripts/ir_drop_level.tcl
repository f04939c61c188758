# Static drop of one level

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set started [clock seconds]
proc progress {text} {
  puts "ir_drop $::level: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the layout
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
if {$level ne "feeds"} {
  foreach library $::env(IR_LIBS) {
    read_liberty $library
  }
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [$block getName] from $::env(IR_DEF)"

# Write the feed points of each level: the bumps over the top, and for the
# bank the places where the top's M7 straps land on the bank's M6 pins
if {$level eq "feeds"} {
  set die [$block getDieArea]
  set pitch $::env(IR_BUMP_PITCH)
  set pad 16.0
  set columns [expr {int([$die dx] / $dbu / $pitch)}]
  set rows [expr {int([$die dy] / $dbu / $pitch)}]
  set left [expr {[$die xMin] / $dbu + ([$die dx] / $dbu - $columns * $pitch) / 2 + $pitch / 2}]
  set bottom [expr {[$die yMin] / $dbu + ([$die dy] / $dbu - $rows * $pitch) / 2 + $pitch / 2}]
  foreach net {VDD VSS} {
    set handle [open [file join $out bumps_$net.csv] w]
    set count 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set parity [expr {($row + $column) % 2}]
        if {($net eq "VDD") == ($parity == 0)} {
          puts $handle [format "%.3f,%.3f,%.1f,%s" [expr {$left + $column * $pitch}] \
            [expr {$bottom + $row * $pitch}] $pad [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0}]]
          incr count
        }
      }
    }
    close $handle
    progress "$count $net bumps at a $pitch um pitch on a $columns by $rows grid"
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_bank"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "$name is placed $orient, expected R0 or MX"
    }
    foreach net_name {VDD VSS} {
      # Collect the top's M7 straps of the net over the bank
      set straps {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
            continue
          }
          if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }

      # Cross them with the bank's own M6 pins, in the bank's coordinates
      set points {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net_name} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M6"} {
              continue
            }
            set pin_low [expr {$orient eq "R0" ? [$box yMin] + [$shape yMin] : [$box yMax] - [$shape yMax]}]
            set pin_high [expr {$orient eq "R0" ? [$box yMin] + [$shape yMax] : [$box yMax] - [$shape yMin]}]
            foreach strap $straps {
              lassign $strap x1 y1 x2 y2
              set low_x [expr {max($x1, [$box xMin] + [$shape xMin])}]
              set high_x [expr {min($x2, [$box xMin] + [$shape xMax])}]
              if {$high_x <= $low_x || $y2 <= $pin_low || $y1 >= $pin_high} {
                continue
              }
              set local_x [expr {(($low_x + $high_x) / 2.0 - [$box xMin]) / $dbu}]
              set local_y [expr {($orient eq "R0" ? ($pin_low + $pin_high) / 2.0 - [$box yMin] \
                                  : [$box yMax] - ($pin_low + $pin_high) / 2.0) / $dbu}]
              lappend points [format "%.3f,%.3f,%.3f,%s" $local_x $local_y [expr {($high_x - $low_x) / double($dbu)}] \
                [expr {$net_name eq "VDD" ? $::env(IR_SUPPLY) : 0}]]
            }
          }
        }
      }
      if {![llength $points]} {
        error "no M7 strap of $net_name lands on $name"
      }

      # Keep one file for each distinct set, since banks of one column share theirs
      set text [join [lsort $points] \n]
      if {[info exists written($net_name,$text)]} {
        progress "[llength $points] $net_name feed points on $name, as on $written($net_name,$text)"
        continue
      }
      set written($net_name,$text) $name
      set handle [open [file join $out feed_${name}_$net_name.csv] w]
      puts $handle $text
      close $handle
      progress "[llength $points] $net_name feed points on $name"
    }
  }
  exit
}

# Estimate the wires for the loads of each net. Give M8 and M9 the
# resistance that the sign-off command takes, because the platform has none.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set ::MODE func
read_sdc $::env(IR_SDC)
estimate_parasitics -placement
progress "read the constraints and estimated the wires"

# Workloads: clock periods in ps and data activity per core clock cycle. Scan
# shift runs both core clocks at the tester's 10 ns and toggles half the flops.
set workloads {
  traffic {periods {clk 1111 cfg_clk 5000} activity 0.2}
  bist {periods {clk 1111 cfg_clk 5000} activity 0.1}
  shift {periods {clk 10000 cfg_clk 10000} activity 0.5}
}
set scale 1.25
set macro_power {fakeregfile_64x64 1.8e-3 fakeregfile_32x46 1.0e-3}
set bank_power [dict create]
if {$level eq "top"} {
  set handle [open [file join $out bank_power.txt]]
  set bank_power [read $handle]
  close $handle
}
set scene [lindex [sta::scenes] 0]
set summary [open [file join $out ir_$level.summary] w]

foreach {workload settings} $workloads {
  # Set the workload's clocks and activity
  dict for {clock period} [dict get $settings periods] {
    if {[llength [get_ports -quiet $clock]]} {
      create_clock -name $clock -period $period [get_ports $clock]
    }
  }
  set_power_activity -global -activity [dict get $settings activity] -clock [get_clocks clk]

  # Give every instance its power at 1.25 times, each register file its stated
  # power and each bank the power of its own run
  set total 0.0
  set macros 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[dict exists $macro_power $master]} {
      set power [dict get $macro_power $master]
      incr macros
    } elseif {$master eq "rob_bank"} {
      set power [dict get $bank_power $workload]
    } else {
      set power [lindex [sta::instance_power $inst $scene] 3]
    }
    set total [expr {$total + $power}]
    # Hand the power over by database instance, because the command that takes
    # a name does not find names with brackets
    if {$power > 0} {
      psm::set_inst_power [sta::sta_to_db_inst $inst] $scene [expr {$scale * $power}]
    }
  }
  progress [format "%s: %.2f mW at the workload, %d register files at their stated power" $workload [expr {1e3 * $total}] $macros]
  puts $summary "power $workload $total"

  # Solve each rail from each set of feed points
  foreach net {VDD VSS} {
    set voltage [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0}]
    set_pdnsim_net_voltage -net $net -voltage $voltage
    if {$level eq "top"} {
      set feeds [list [file join $out bumps_$net.csv]]
    } else {
      set feeds [lsort [glob [file join $out feed_u_bank*_$net.csv]]]
    }
    set worst 0.0
    foreach feed $feeds {
      set voltages [file join $out voltage_${level}_${workload}_$net.csv]
      file delete $voltages
      analyze_power_grid -net $net -vsrc $feed -voltage_file $voltages
      set handle [open $voltages]
      gets $handle
      set lowest 1e9
      set highest -1e9
      while {[gets $handle line] >= 0} {
        set value [lindex [split $line ,] end]
        set lowest [expr {min($lowest, $value)}]
        set highest [expr {max($highest, $value)}]
      }
      close $handle
      if {$highest < $lowest} {
        error "no voltages written for $net from $feed"
      }
      set drop [expr {$net eq "VDD" ? $voltage - $lowest : $highest}]
      if {$drop >= $worst} {
        set worst $drop
        set worst_feed [file rootname [file tail $feed]]
        file copy -force $voltages [file join $out worst_${level}_${workload}_$net.csv]
      }
    }
    progress [format "%s %s: worst drop %.2f mV from %s, of %d feed sets" $workload $net [expr {1e3 * $worst}] \
      $worst_feed [llength $feeds]]
    puts $summary "drop $workload $net $worst"
  }
}
close $summary
