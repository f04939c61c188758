# Landing checks of a placed level

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set failures {}

# Wrap the object queries so that a name in the SDC that matches nothing is counted
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query check_stage_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [check_stage_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

# Read the mode's constraints and look for unconstrained endpoints
set mode $::env(MODE)
read_sdc $::env(CHECK_SDC)
foreach query $unmatched {
  lappend failures "$mode: constraint matches nothing: $query"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
  lappend failures "$mode: $count unconstrained endpoints"
}
if {[regexp {There (?:are|is) (\d+) register/latch pins? with no clock} $report -> count]} {
  lappend failures "$mode: $count register clock pins with no clock"
}
puts "check: $mode constraints read, [llength $unmatched] unmatched queries"

# Check that every macro is placed legally
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die or below the core's corner"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    if {![check_power_grid -net [$net getName]]} {
      lappend failures "supply net [$net getName] fails the grid check"
    }
  }
}
puts "check: $loose unconnected supply pins"

# Report and stop on any failure
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] landing checks failed on $::env(CHECK_ODB)"
}
puts "check: every landing check passed on $::env(CHECK_ODB)"
