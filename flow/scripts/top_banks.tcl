# Bank rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel [expr {floor($::env(FLOORPLAN_CHANNEL) / 0.054) * 0.054}]

# Find the banks in name order
set banks {}
foreach cell [get_cells -hierarchical -filter "ref_name == rob_bank"] {
  lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  utl::error FLW 931 "Top: expected eight banks, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Put each column on the 0.048 um grid that the placer snaps banks to, rounded
# down, so that no channel grows past its limit
set grid 0.048
set columns [list $core_left]
for {set column 1} {$column < 4} {incr column} {
  set x [expr {[lindex $columns end] + $bank_width + $channel}]
  lappend columns [expr {floor($x / $grid + 1e-6) * $grid}]
}

# Banks 0 to 3 form the north row and 4 to 7 the south row, pin edges facing the spine
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x [expr {$core_top - $bank_height}]] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
  }
}

# Check the channels as placed
foreach left [lrange $banks 0 2] right [lrange $banks 1 3] {
  set gap [expr {([[[$block findInst $right] getBBox] xMin] - [[[$block findInst $left] getBBox] xMax]) / double($dbu)}]
  if {$gap > $::env(FLOORPLAN_CHANNEL) + 1e-6} {
    utl::error FLW 932 "Top: channel of [format %.3f $gap] um between $left and $right exceeds $::env(FLOORPLAN_CHANNEL) um."
  }
  puts [format "Top banks: channel of %.3f um between %s and %s" $gap $left $right]
}
