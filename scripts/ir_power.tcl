# Instance power of one level for the drop estimate

set out $::env(IR_OUT)
set level $::env(IR_LEVEL)
set started [clock seconds]
proc progress {text} {
  puts "ir_drop $::level power: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the layout, the typical libraries and the routed parasitics
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set design [$block getName]
progress "read $design from $::env(IR_DEF)"

# Take the mode's clocks, drivers and loads
set ::MODE $::env(IR_MODE)
read_sdc $::env(IR_SDC)
if {[info exists ::env(IR_SPEF)] && [file isfile $::env(IR_SPEF)]} {
  read_spef $::env(IR_SPEF)
  progress "read the constraints in $::MODE and the parasitics $::env(IR_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  progress "read the constraints in $::MODE, no routed parasitics, so wires are estimated from placement"
}
set scene [sta::cmd_scene]

# Write each instance's power under the activity of each run
set period [[get_clocks clk] period]
set outputs [get_pins -hierarchical * -filter "direction == output"]
set pins [get_pins -hierarchical *]
set inputs [all_inputs]
foreach {name table} $::env(IR_JOBS) {
  array unset ::ir_activity
  source $table
  set annotated 0
  foreach pin $pins {
    set key [string map {\\ {}} [get_full_name $pin]]
    if {[info exists ::ir_activity($key)]} {
      sta::set_power_pin_activity $pin {*}$::ir_activity($key)
      incr annotated
    }
  }
  foreach port $inputs {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::ir_activity($key)]} {
      sta::set_power_input_port_activity $port {*}$::ir_activity($key)
      incr annotated
    }
  }
  progress "$name: set $annotated of [array size ::ir_activity] pins and ports from $table"

  # A run of the netlists gives the clock nets their activity too. Remove
  # the constraints' clocks then, because the power analysis takes a clock's
  # own activity over the run's on every pin that the clock reaches.
  if {[info exists ::ir_activity(clk)] && [llength [all_clocks]]} {
    delete_clock [all_clocks]
    progress "$name: clocks removed, the run gives every clock pin its activity"
  }

  # Bound every propagated net to one transition a core clock cycle. The
  # propagation takes the inputs of a gate as independent, and through adder
  # and parity trees it then sums their rates to several transitions a cycle,
  # which a clocked netlist without glitches never makes.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set bounded {}
    foreach pin $outputs {
      lassign [get_property $pin activity] density duty origin
      if {$origin eq "propagated" && $density * $period > 1.0} {
        lappend bounded $pin
      }
    }
    if {![llength $bounded]} {
      break
    }
    foreach pin $bounded {
      sta::set_power_pin_activity $pin [expr {1.0 / $period}] 0.5
    }
    progress "$name: bounded [llength $bounded] nets to one transition a cycle of clk"
  }
  set table [open [file join $out power_$name.tsv] w]
  set total 0.0
  set macros 0.0
  foreach inst [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    set cell [get_property $inst ref_name]
    puts $table "[get_full_name $inst]\t$cell\t$watts"
    if {[string match fakeregfile_* $cell] || $cell eq "rob_bank"} {
      set macros [expr {$macros + $watts}]
    } else {
      set total [expr {$total + $watts}]
    }
  }
  close $table
  progress [format "%s: standard cells %.3f mW, macros by their own views %.3f mW" $name [expr {1e3 * $total}] [expr {1e3 * $macros}]]
}
