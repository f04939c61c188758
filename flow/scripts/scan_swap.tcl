# Scan flop swap

# Give every instance a plain name first
source [file join [file dirname [info script]] plain_names.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the flops of the scan clocks
set scan_names {}
foreach clock $::env(SCAN_CLOCKS) {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend scan_names [get_full_name $cell]
    }
  }
}
set scan_names [lsort -unique $scan_names]

# Refuse flops that have no scan twin
set refused {}
foreach name $scan_names {
  set master [[$block findInst $name] getMaster]
  if {![string match DFFHQNx* [$master getName]]} {
    lappend refused "$name ([$master getName])"
  }
}
if {[llength $refused] > 0} {
  utl::error FLW 910 "Scan: [llength $refused] flops have no SDFHx1 twin: [lrange $refused 0 9]"
}

# Connect scan enable to every new flop
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for SDFHx1 of its own threshold voltage
foreach name $scan_names {
  set inst [$block findInst $name]
  set old_master [[$inst getMaster] getName]
  regsub {^DFFHQNx[0-9]+} $old_master SDFHx1 new_name
  set master [$db findMaster $new_name]
  if {$master eq "NULL"} {
    utl::error FLW 911 "Scan: no master $new_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
}

puts "Scan: swapped [llength $scan_names] flops of clocks $::env(SCAN_CLOCKS) to SDFHx1"
