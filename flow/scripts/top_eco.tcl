# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] top_cts_modes.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {![string is double -strict $setup_margin] || ![string is double -strict $hold_margin]} {
  utl::error FLW 960 "Top ECO: margins '$setup_margin' and '$hold_margin' must be numbers."
}

# Extract the routed wires and time them
proc top_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Tell whether any scene misses the margins or a limit
proc top_misses {setup_margin hold_margin} {
  set setup 1e9
  set hold 1e9
  foreach scene [get_scenes] {
    set setup [expr {min($setup, [worst_slack -max -scene [get_name $scene]])}]
    set hold [expr {min($hold, [worst_slack -min -scene [get_name $scene]])}]
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical [regexp -all {\(VIOLATED\)} $text]
  puts [format "Top ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew, load or fanout misses" $setup $hold $electrical]
  return [expr {$setup < $setup_margin || $hold < $hold_margin || $electrical > 0}]
}

top_extract 6_0_eco_before

# Find the signal ports whose net meets a logic cell with no buffer between.
# Nets that reach only buffers, inverters or bank pins are left as they are,
# and so are unread ports.
proc port_logic {bterm} {
  set logic {}
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lappend buffers $inst
    } else {
      lappend logic $inst
    }
  }
  return [list $logic $buffers]
}
set clocks {clk cfg_clk tap_tck}
set bare_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [port_logic $bterm] logic buffers
  if {[llength $logic]} {
    lappend bare_ports $bterm
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}
puts "Top ECO: [llength $bare_ports] ports meet logic with no buffer"

if {![top_misses $setup_margin $hold_margin] && [llength $bare_ports] == 0} {
  puts "Top ECO: nothing to mend"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Note each cell's master and place, and each net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Put a buffer between each bare port and its logic, and keep the port buffers
# through repair. Repair had taken out the buffer that placement put at
# dn_ready, which the sign-off check of port buffers failed.
remove_fillers
global_route -start_incremental
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm $bare_ports {
  set name [$bterm getName]
  set logic [$bterm getNet]
  $bterm disconnect
  $logic rename ${name}_logic
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $logic
  } else {
    [$buffer findITerm A] connect $logic
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setDoNotTouch 1
  puts "Top ECO: buffered port $name"
}
global_connect

# Repair on the extracted wires
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# Legalize the new and resized cells, holding the others where they stand
set held {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "Top ECO: $added cells added, $resized resized"

# Route again every net whose pins changed
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Top ECO: $touched nets to route again"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Stop if the router left violations
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  utl::error FLW 961 "Top ECO: the router left violations, see $drc_report"
}

# Fill the rows again and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Judge the result on extracted wires
top_extract 6_0_eco_after
top_misses $setup_margin $hold_margin
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
