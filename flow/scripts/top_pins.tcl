# Top pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Place every signal pin where the released abstract has it, so that the
# chip's floorplan keeps its pins from one base revision to the next. The
# table was taken from release 1.1's abstract, whose pins the placer had
# spread by the rules below.
if {[info exists ::env(TOP_PIN_POSITIONS)]} {
  set table [open $::env(TOP_PIN_POSITIONS)]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] name layer box
    lassign $box x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 970 "Top pins: $name of $::env(TOP_PIN_POSITIONS) is no port of the top."
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    incr placed
  }
  close $table
  set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$placed != $signal_ports} {
    utl::error FLW 971 "Top pins: $placed pins placed from the table, but the top has $signal_ports signal ports."
  }
  puts "Top pins: $placed pins placed as in $::env(TOP_PIN_POSITIONS)"
  return
}

# Spread the top's own chain ports along the north edge, one slot a chain,
# so that each chain starts and ends near its own strip of flops
set chains $::env(SCAN_CHAINS)
set scan_pins {}
for {set k 0} {$k < $chains} {incr k} {
  set pair [list "scan_in\[$k\]" "scan_out\[$k\]"]
  lappend scan_pins {*}$pair
  set_io_pin_constraint -region top:[expr {$k * $width / $chains}]-[expr {($k + 1) * $width / $chains}] \
    -pin_names $pair
}

# Sort the other ports by interface
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk rst_n} || $name in $scan_pins} {
    continue
  }
  switch -glob -- $name {
    req_* - rsp_* { lappend west $name }
    dn_* - rtn_* { lappend east $name }
    default { lappend north $name }
  }
}

# Keep the west and east ports on the spine's height
set spine_low [expr {$height * 0.3}]
set spine_high [expr {$height * 0.7}]
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names $west
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names $east
set_io_pin_constraint -region top:* -pin_names $north

# Put the core clock and reset at the centre of the north edge, on M5 tracks
set track [expr {0.012 + round(($width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $track $height] -pin_size {0.024 0.096} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$track + 0.192}] $height] -pin_size {0.024 0.096} \
  -force_to_die_boundary
