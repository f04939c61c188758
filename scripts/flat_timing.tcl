#!/usr/bin/env tclsh
# Flat timing across the hierarchy

set here [file dirname [file normalize [info script]]]
set out [file normalize $::env(FLAT_OUT)]
set modes {func bist shift capture}
set corners {SS FF}
if {[info exists ::env(FLAT_MODES)]} {
  set modes $::env(FLAT_MODES)
}
if {[info exists ::env(FLAT_CORNERS)]} {
  set corners $::env(FLAT_CORNERS)
}
set sessions 2
file mkdir $out

# Check the inputs
set inputs {FLAT_BANK_NETLIST FLAT_BANK_SPEF FLAT_SDC}
if {$::env(FLAT_TOP_STAGE) eq "routed"} {
  lappend inputs FLAT_TOP_NETLIST FLAT_TOP_SPEF
} else {
  lappend inputs FLAT_TOP_DEF
}
foreach name $inputs {
  if {![file isfile $::env($name)]} {
    puts "flat_timing: FAIL, missing $name $::env($name)"
    exit 1
  }
}
foreach library $::env(FLAT_LIBS_SS) {
  if {![file isfile $library]} {
    puts "flat_timing: FAIL, missing Liberty $library"
    exit 1
  }
}

# Copy the layouts in first, because the flow may write new ones while the
# sessions run, and every session must read the same files
file mkdir [file join $out inputs]
foreach name $inputs {
  if {$name eq "FLAT_SDC"} {
    continue
  }
  set copy [file join $out inputs [string tolower [string range $name 5 end]][file extension $::env($name)]]
  puts "flat_timing: $name is $::env($name), written [clock format [file mtime $::env($name)] -format {%H:%M:%S}]"
  file copy -force $::env($name) $copy
  set ::env($name) $copy
}

# Estimate the placed top's wires, and write its netlist and parasitics from
# the same database so that their names agree
if {$::env(FLAT_TOP_STAGE) eq "placed"} {
  puts "flat_timing: the top is placed but not routed, estimating its wires from $::env(FLAT_TOP_DEF)"
  set ::env(FLAT_TOP_NETLIST) [file join $out rob_top_placed.v]
  set ::env(FLAT_TOP_SPEF) [file join $out rob_top_placed.spef]
  file delete $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
  if {[catch {exec openroad -no_splash -threads 1 -exit [file join $here flat_timing_estimate.tcl] \
                > [file join $out estimate.log] 2>@1} error]} {
    puts "flat_timing: FAIL, the wire estimate stopped: $error (see $out/estimate.log)"
    exit 1
  }
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
      puts "flat_timing: FAIL, the wire estimate wrote no $::env($name)"
      exit 1
    }
  }
  set ::env(FLAT_CLOCKS) ideal
} else {
  set ::env(FLAT_CLOCKS) propagated
}

# Run one session for each mode and corner, two at a time
proc start {mode corner} {
  global out here running
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_LIBS) [string map [list _SS_ _${corner}_] $::env(FLAT_LIBS_SS)]
  file delete [file join $out flat_${mode}_$corner.summary]
  set log [open [file join $out flat_${mode}_$corner.log] w]
  set channel [open "|sta -no_splash -threads 1 -exit [file join $here flat_timing_session.tcl] 2>@1" r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list take $channel $log $mode $corner]
  incr running
  puts "flat_timing: started $mode at $corner"
}

proc take {channel log mode corner} {
  global running
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[string match "flat_timing *" $line]} {
      puts $line
    }
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    if {[catch {close $channel} error]} {
      puts "flat_timing: $mode at $corner ended with an error, see its log"
    }
    close $log
    incr running -1
    set ::done 1
  }
}

set running 0
set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue [list $mode $corner]
  }
}
while {[llength $queue] || $running} {
  while {[llength $queue] && $running < $sessions} {
    start {*}[lindex $queue 0]
    set queue [lrange $queue 1 end]
  }
  vwait ::done
}

# Gather the figures. Setup is judged at SS, hold at both corners.
set failures {}
set worst_setup 1e9
set worst_hold 1e9
puts [format "%-8s %-3s %10s %12s %10s %12s %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "nets without wires"]
foreach mode $modes {
  foreach corner $corners {
    set path [file join $out flat_${mode}_$corner.summary]
    if {![file isfile $path]} {
      lappend failures "$mode at $corner did not finish"
      continue
    }
    set handle [open $path]
    set line [string trim [read $handle]]
    close $handle
    if {![regexp {^\S+ \S+ setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) unannotated (\d+) nets (\d+)$} \
          $line -> setup_wns setup_tns hold_wns hold_tns unannotated nets]} {
      lappend failures "unreadable summary of $mode at $corner"
      continue
    }
    puts [format "%-8s %-3s %10.1f %12.1f %10.1f %12.1f %d of %d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
      $unannotated $nets]
    if {$corner eq "SS"} {
      set worst_setup [expr {min($worst_setup, $setup_wns)}]
      if {$setup_wns < 0} {
        lappend failures "setup in $mode at $corner"
      }
    }
    set worst_hold [expr {min($worst_hold, $hold_wns)}]
    if {$hold_wns < 0} {
      lappend failures "hold in $mode at $corner"
    }
    # Stop on parasitics that did not reach the netlist, one net in a hundred
    if {$unannotated > $nets / 100} {
      lappend failures "$unannotated nets without parasitics in $mode at $corner"
    }
  }
}

set figure [format "worst setup %.1f ps, worst hold %.1f ps in %s at %s, top %s" $worst_setup $worst_hold \
  [join $modes /] [join $corners /] $::env(FLAT_TOP_STAGE)]
if {[llength $failures]} {
  puts "flat_timing: FAIL, $figure ([join $failures {; }])"
  exit 1
}
puts "flat_timing: PASS, $figure"
