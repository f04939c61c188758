#!/usr/bin/env tclsh
# Static drop per rail over both levels

set here [file dirname [file normalize [info script]]]
set out [file normalize $::env(IR_OUT)]
set supply $::env(IR_SUPPLY)
if {![info exists ::env(IR_BUMP_PITCH)]} {
  set ::env(IR_BUMP_PITCH) 50.0
}
set limits {bank 0.5 top 2.5 both 3.0}
file mkdir $out
foreach stale [glob -nocomplain -directory $out *.csv *.summary bank_power.txt] {
  file delete $stale
}

# Check the inputs
foreach name {IR_BANK_DEF IR_TOP_DEF IR_BANK_SDC IR_TOP_SDC IR_BANK_LEF IR_BANK_LIB} {
  if {![file isfile $::env($name)]} {
    puts "ir_drop: FAIL, missing $name $::env($name)"
    exit 1
  }
}
foreach path [concat $::env(IR_LEFS) $::env(IR_LIBS)] {
  if {![file isfile $path]} {
    puts "ir_drop: FAIL, missing $path"
    exit 1
  }
}

# Copy the layouts in first, because the flow may write new ones meanwhile
file mkdir [file join $out inputs]
foreach {name level} {IR_BANK_DEF bank IR_TOP_DEF top} {
  set copy [file join $out inputs $level.def]
  puts "ir_drop: $name is $::env($name), written [clock format [file mtime $::env($name)] -format {%H:%M:%S}]"
  file copy -force $::env($name) $copy
  set ::env($name) $copy
}

# Run one session of the layout tool, echoing its progress
proc session {level def sdc lefs libs} {
  global out here
  set ::env(IR_LEVEL) $level
  set ::env(IR_DEF) $def
  set ::env(IR_SDC) $sdc
  set ::env(IR_LEFS) $lefs
  set ::env(IR_LIBS) $libs
  set log [open [file join $out ir_$level.log] w]
  set channel [open "|openroad -no_splash -threads 2 -exit [file join $here ir_drop_level.tcl] 2>@1" r]
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[string match "ir_drop *" $line] || [string match {*ERROR*} $line]} {
      puts $line
    }
  }
  close $log
  if {[catch {close $channel} error]} {
    puts "ir_drop: FAIL, the $level session stopped ($error), see $out/ir_$level.log"
    exit 1
  }
}

proc read_summary {level} {
  global out
  set path [file join $out ir_$level.summary]
  if {![file isfile $path]} {
    puts "ir_drop: FAIL, the $level session wrote no summary"
    exit 1
  }
  set figures [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^power (\S+) (\S+)$} $line -> workload power]} {
      dict set figures power $workload $power
    } elseif {[regexp {^drop (\S+) (\S+) (\S+)$} $line -> workload net drop]} {
      dict set figures drop $workload $net $drop
    } else {
      puts "ir_drop: FAIL, unreadable line in $path: $line"
      exit 1
    }
  }
  close $handle
  return $figures
}

set libraries $::env(IR_LIBS)
set bank_lefs [concat $::env(IR_LEFS) $::env(IR_MACRO_LEFS)]
set top_lefs [concat $::env(IR_LEFS) [list $::env(IR_BANK_LEF)]]

# Find the bumps and the bank's feed points on the top's layout
session feeds $::env(IR_TOP_DEF) "" $top_lefs {}
if {![llength [glob -nocomplain -directory $out feed_u_bank*_VDD.csv]]} {
  puts "ir_drop: FAIL, no feed points for the bank"
  exit 1
}

# Solve the bank, then the top with each bank drawing the bank's own power
session bank $::env(IR_BANK_DEF) $::env(IR_BANK_SDC) $bank_lefs $libraries
set bank [read_summary bank]
set handle [open [file join $out bank_power.txt] w]
puts $handle [dict get $bank power]
close $handle
session top $::env(IR_TOP_DEF) $::env(IR_TOP_SDC) $top_lefs [concat $libraries [list $::env(IR_BANK_LIB)]]
set top [read_summary top]

# Add the levels' drops per rail and workload, in percent of the supply
set failures {}
set worst 0.0
puts "ir_drop: estimates at 1.25 times each workload, register files at their stated power"
puts [format "%-8s %-4s %10s %10s %9s %9s %9s" workload rail "bank mW" "top mW" "bank %" "top %" "sum %"]
foreach workload {traffic bist shift} {
  foreach net {VDD VSS} {
    foreach level {bank top} {
      if {![dict exists [set $level] drop $workload $net]} {
        puts "ir_drop: FAIL, no $net drop of the $level in $workload"
        exit 1
      }
      set percent($level) [expr {100.0 * [dict get [set $level] drop $workload $net] / $supply}]
    }
    set percent(both) [expr {$percent(bank) + $percent(top)}]
    puts [format "%-8s %-4s %10.2f %10.2f %9.3f %9.3f %9.3f" $workload $net \
      [expr {1e3 * [dict get $bank power $workload]}] [expr {1e3 * [dict get $top power $workload]}] \
      $percent(bank) $percent(top) $percent(both)]
    dict for {level limit} $limits {
      if {$percent($level) > $limit} {
        lappend failures [format "%s %s in %s %.3f%% over %.1f%%" $level $net $workload $percent($level) $limit]
      }
    }
    set worst [expr {max($worst, $percent(both))}]
  }
}

set figure [format "worst %.3f%% of %.2f V over both levels with bumps at %s um (estimate on the stated register file power)" \
  $worst $supply $::env(IR_BUMP_PITCH)]
if {[llength $failures]} {
  foreach failure $failures {
    puts "ir_drop: over the limit, $failure"
  }
  puts "ir_drop: FAIL, $figure, [llength $failures] figures over their limits"
  exit 1
}
puts "ir_drop: PASS, $figure"
