# Hand-off views read back in the timing analyzer

fconfigure stdout -buffering line
set step $::env(READ_STEP)
set level $::env(READ_LEVEL)
set started [clock seconds]
proc progress {text} {
  puts "readback $::level $::step: $text ([expr {[clock seconds] - $::started}] s)"
}
proc result {text} {
  puts "readback result $text"
}
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Count the Liberty view's pins and arcs, then time the cell alone in a
# probe design with zero port delays
if {$step eq "lib"} {
  puts "readback begin read"
  read_liberty $::env(READ_VIEW)
  puts "readback end read"
  set cell [get_lib_cells -quiet */$level]
  if {[llength $cell] != 1} {
    result "cell=missing"
    exit
  }
  set inputs 0
  set outputs 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} continue
    if {[get_property $pin direction] eq "input"} { incr inputs } else { incr outputs }
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [string map {" " _} [$arcs role]]
  }
  result "cell=[get_name $cell] library=[get_name [get_property $cell library]] inputs=$inputs outputs=$outputs arcs=[join [lmap {role count} $roles {string cat $role:$count}] ,]"

  read_verilog $::env(READ_PROBE)
  link_design handoff_probe
  set period 10000
  foreach clock $::env(READ_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set data_inputs [delete_from_list [all_inputs] [get_ports $::env(READ_CLOCKS)]]
  set_input_delay 0 -clock [lindex $::env(READ_CLOCKS) 0] $data_inputs
  set_output_delay 0 -clock [lindex $::env(READ_CLOCKS) 0] [all_outputs]

  # Take the clock to output and the input checks from rising-edge launches.
  # Read each path at once, because the next search frees it.
  set late [[lindex [find_timing_paths -rise_from [all_clocks] -to [all_outputs] -path_delay max] 0] data_arrival_time]
  set early [[lindex [find_timing_paths -rise_from [all_clocks] -to [all_outputs] -path_delay min] 0] data_arrival_time]
  set setup [[lindex [find_timing_paths -from $data_inputs -path_delay max] 0] data_required_time]
  set hold [[lindex [find_timing_paths -from $data_inputs -path_delay min] 0] data_required_time]
  result "clock_to_output_max=[ps $late] clock_to_output_min=[ps $early]\
    input_setup=[format %.1f [expr {$period - [ps $setup]}]] input_hold=[ps $hold]"
  report_checks -rise_from [all_clocks] -to [all_outputs] -path_delay max -digits 1
  report_checks -from $data_inputs -path_delay min -digits 1
  progress "done"
  exit
}

# Link the netlist on the corner's libraries
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
puts "readback begin link"
read_verilog $::env(READ_NETLIST)
link_design $level
puts "readback end link"
progress "linked $level"

# Count what the netlist holds
if {$step eq "netlist"} {
  set cells 0
  set macros {}
  set registers [llength [all_registers]]
  foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {[string match *_ASAP7_* $master]} {
      incr cells
    } else {
      dict incr macros $master
    }
  }
  result "ports=[llength [get_ports *]] instances=[llength [get_cells *]] cells=$cells registers=$registers\
    macros=[join [lmap {master count} $macros {string cat $master:$count}] ,] nets=[llength [get_nets *]]"
  exit
}

# Check the parasitics of every loaded net
if {$step eq "spef"} {
  puts "readback begin read"
  read_spef $::env(READ_VIEW)
  puts "readback end read"
  with_output_to_variable annotation {report_parasitic_annotation}
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    result "annotation=unread"
    exit
  }

  # Count the drivers without parasitics whose nets have a load
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  set loaded {}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  puts $listing
  result "nets=[llength [get_nets *]] unannotated=[expr {$unannotated + $partial}]\
    loaded_unannotated=[llength $loaded] first=[lindex [concat $loaded -] 0]"
  exit
}

# Time one mode's constraints on the corner's parasitics
if {$step eq "sdc"} {
  puts "readback begin read"
  read_sdc $::env(READ_VIEW)
  puts "readback end read"
  read_spef $::env(READ_SPEF)
  puts "readback begin check"
  check_setup -verbose
  puts "readback end check"
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  result "clocks=[llength [all_clocks]] setup=[format %.1f $setup] hold=[format %.1f $hold]\
    setup_tns=[format %.1f [total_negative_slack -max]] hold_tns=[format %.1f [total_negative_slack -min]]"
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  progress "done"
  exit
}

error "readback: unknown step '$step'"
