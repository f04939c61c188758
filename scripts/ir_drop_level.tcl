# Static drop of one level

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set started [clock seconds]
proc progress {text} {
  puts "ir_drop $::level: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the layout without Liberty, so that every instance draws exactly the
# power given below. With Liberty loaded the solver adds power of its own.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read [$block getName] from $::env(IR_DEF)"

# Give each layer the kit's sheet resistance, from the platform's wire values
# and widths. M8 and M9 take M7's and V9 takes V8's, because the kit states
# none for them, as the sign-off command does.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name per_um]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {1e3 * $per_um * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name ohms]} {
    [$tech findLayer $name] setResistance [expr {1e3 * $ohms}]
  }
}
close $handle
foreach {name like} {M8 M7 M9 M7 V9 V8} {
  [$tech findLayer $name] setResistance [[$tech findLayer $like] getResistance]
}
foreach name {M1 M2 M4 M5 M6 M7 M8 M9 V1 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    error "layer $name has no resistance"
  }
}

# Collect pins of a net over boxes, each to draw current there
set pins {}
proc add_pin {name net layer x1 y1 x2 y2} {
  lappend ::pins [list $name $net $layer $x1 $y1 $x2 $y2]
}

# Spread each register file over its own supply rails: every rail is cut into
# pieces of about 2 um, each drawing an equal share of the file's power
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeregfile_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach net {VDD VSS} {
    set count 0
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        switch $orient {
          R0 { set x1 [expr {[$box xMin] + [$shape xMin]}]; set x2 [expr {[$box xMin] + [$shape xMax]}]
               set y1 [expr {[$box yMin] + [$shape yMin]}]; set y2 [expr {[$box yMin] + [$shape yMax]}] }
          MY { set x1 [expr {[$box xMax] - [$shape xMax]}]; set x2 [expr {[$box xMax] - [$shape xMin]}]
               set y1 [expr {[$box yMin] + [$shape yMin]}]; set y2 [expr {[$box yMin] + [$shape yMax]}] }
          MX { set x1 [expr {[$box xMin] + [$shape xMin]}]; set x2 [expr {[$box xMin] + [$shape xMax]}]
               set y1 [expr {[$box yMax] - [$shape yMax]}]; set y2 [expr {[$box yMax] - [$shape yMin]}] }
          R180 { set x1 [expr {[$box xMax] - [$shape xMax]}]; set x2 [expr {[$box xMax] - [$shape xMin]}]
                 set y1 [expr {[$box yMax] - [$shape yMax]}]; set y2 [expr {[$box yMax] - [$shape yMin]}] }
          default { error "[$inst getName] is placed $orient" }
        }
        set parts [expr {max(1, round(($x2 - $x1) / (2.0 * $dbu)))}]
        for {set part 0} {$part < $parts} {incr part} {
          set left [expr {$x1 + ($x2 - $x1) * $part / $parts}]
          set right [expr {$x1 + ($x2 - $x1) * ($part + 1) / $parts}]
          add_pin "ir_spread_[$inst getName]_${net}_$count" $net $layer $left $y1 $right $y2
          incr count
        }
      }
    }
    dict set rails [$inst getName] $net $count
  }
}

# Put a pin on each feed point of each bank, on the top's M7 strap
if {[info exists ::env(IR_FEED_PINS)]} {
  set handle [open $::env(IR_FEED_PINS)]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign $line bank net x1 y1 x2 y2
    add_pin "ir_feed_${bank}_${net}_[incr count]" $net M7 [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  close $handle
}

# Write a LEF of one pin master for each net, layer and size, and place the
# pins as instances of them. Masters made straight in the database crash the
# solver, which looks them up in the timer's libraries.
set lef [open [file join $out ir_pins_$level.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach pin $pins {
  lassign $pin name net layer x1 y1 x2 y2
  set key "$net $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]"
  if {![info exists masters($key)]} {
    set masters($key) "ir_pin_[array size masters]"
    set width [expr {($x2 - $x1) / double($dbu)}]
    set height [expr {($y2 - $y1) / double($dbu)}]
    puts $lef "MACRO $masters($key)\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT\n      LAYER $layer ;\n        RECT 0 0 $width $height ;\n    END\n  END $net\nEND $masters($key)"
  }
}
puts $lef "END LIBRARY"
close $lef
set pieces [dict create]
set feeds [dict create]
if {[llength $pins]} {
  read_lef [file join $out ir_pins_$level.lef]
  foreach pin $pins {
    lassign $pin name net layer x1 y1 x2 y2
    set inst [odb::dbInst_create $block [$db findMaster $masters([list $net $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]])] $name]
    $inst setLocation $x1 $y1
    $inst setPlacementStatus PLACED
    [$inst findITerm $net] connect [$block findNet $net]
    if {[regexp {^ir_spread_(.*)_(VDD|VSS)_\d+$} $name -> owner]} {
      dict lappend pieces $owner $inst
    } elseif {[regexp {^ir_feed_(u_bank\d+)_} $name -> owner]} {
      dict lappend feeds $owner $inst
    }
  }
  progress "placed [llength $pins] pins: [dict size $pieces] register files spread over their rails, feed points of [dict size $feeds] banks"
}

# Read a power table, one instance a line with its watts last
proc read_power {path} {
  set powers [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set powers [lindex $fields 0] [lindex $fields end]
  }
  close $handle
  return $powers
}

# Cases, one dict a line, written by the script that runs this session
set cases {}
set handle [open $::env(IR_CASES)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend cases $line
  }
}
close $handle

set scene [sta::cmd_scene]
set summary [open [file join $out ir_$level.summary] w]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0}]
}
foreach net {VDD VSS} {
  foreach case $cases {
    set name [dict get $case name]
    set scale [dict get $case scale]
    set powers [read_power [dict get $case power]]
    set macros [dict get $case macros]
    set banks [expr {[dict exists $case banks] ? [dict get $case banks] : {}}]
    set spread [dict get $case spread]

    # Set every instance's power at the case's scale, and keep the names of
    # those that draw, since fill, tap and decap cells only follow the grid
    set total 0.0
    set loads [dict create]
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[string match ir_* $inst_name]} {
        continue
      }
      if {[dict exists $macros $master]} {
        set watts [dict get $macros $master]
        if {$spread} {
          set share [expr {$scale * $watts / [dict get $rails $inst_name $net]}]
          foreach piece [dict get $pieces $inst_name] {
            psm::set_inst_power $piece $scene [expr {[string match *_${net}_* [$piece getName]] ? $share : 0.0}]
          }
          set watts 0.0
        } elseif {[dict exists $pieces $inst_name]} {
          foreach piece [dict get $pieces $inst_name] {
            psm::set_inst_power $piece $scene 0.0
          }
        }
        set total [expr {$total + $scale * [dict get $macros $master]}]
      } elseif {[dict exists $banks $inst_name]} {
        set watts [dict get $banks $inst_name]
        set total [expr {$total + $scale * $watts}]
        set pins [dict get $feeds $inst_name]
        set own [lsearch -all -inline -glob [lmap pin $pins {$pin getName}] *_${net}_*]
        foreach pin $pins {
          set share [expr {$spread && [string match *_${net}_* [$pin getName]] ? $scale * $watts / [llength $own] : 0.0}]
          psm::set_inst_power $pin $scene $share
        }
        if {$spread} {
          set watts 0.0
        }
      } elseif {[dict exists $powers $inst_name]} {
        set watts [dict get $powers $inst_name]
        set total [expr {$total + $scale * $watts}]
      } else {
        set watts 0.0
      }
      psm::set_inst_power $inst $scene [expr {$scale * $watts}]
      if {$watts > 0 || [dict exists $macros $master] || [dict exists $banks $inst_name]} {
        dict set loads $inst_name 1
      }
    }

    # Solve and find the worst node, and for the top the worst at each bank's feed points
    set voltages [file join $out voltage_${level}_${name}_$net.csv]
    analyze_power_grid -net $net -vsrc [dict get $case feeds $net] -voltage_file $voltages
    set rows {}
    set feed_drop [dict create]
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] inst_name terminal layer x y volts
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {[regexp {^ir_feed_(u_bank\d+)_} $inst_name -> bank]} {
        if {![dict exists $feed_drop $bank] || $drop > [dict get $feed_drop $bank]} {
          dict set feed_drop $bank $drop
        }
        continue
      }
      if {[regexp {^ir_spread_(.*)_(VDD|VSS)_\d+$} $inst_name -> owner]} {
        lappend rows [list $drop $owner "rail" $x $y]
      } elseif {[dict exists $loads $inst_name]} {
        lappend rows [list $drop $inst_name $layer $x $y]
      }
    }
    close $handle
    if {![llength $rows]} {
      error "no voltages written for $net in $name"
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set worst [lindex $rows 0]
    puts $summary [format "drop %s %s %.6f %s %s %s" $name $net {*}[lrange $worst 0 1] {*}[lrange $worst 3 4]]
    dict for {bank drop} $feed_drop {
      puts $summary [format "feed %s %s %s %.6f" $name $net $bank $drop]
    }
    puts $summary [format "power %s %s %.6f" $name $net $total]
    set table [open [file join $out worst_${level}_${name}_$net.txt] w]
    foreach row [lrange $rows 0 19] {
      puts $table [format "%.3f mV  %-40s %s (%s, %s)" [expr {1e3 * [lindex $row 0]}] {*}[lrange $row 1 end]]
    }
    close $table
    progress [format "%s %s: %.2f mW, worst %.3f mV at %s (%s, %s)%s" $name $net [expr {1e3 * $total}] \
      [expr {1e3 * [lindex $worst 0]}] [lindex $worst 1] {*}[lrange $worst 3 4] \
      [expr {[dict size $feed_drop] ? [format ", at the bank feeds up to %.3f mV" [expr {1e3 * [tcl::mathfunc::max {*}[dict values $feed_drop]]}]] : ""}]]
  }
}
close $summary
