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

# Banks 0 to 3 form the north row and 4 to 7 the south row, pin edges facing the spine
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$core_left + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x [expr {$core_top - $bank_height}]] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
  }
}
