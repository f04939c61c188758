# Bank macro row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the data and header macros
set data {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  lappend data [get_full_name $cell]
}
set data [lsort -dictionary $data]
set header [get_full_name [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]]
if {[llength $data] != 4 || [llength $header] != 1} {
  utl::error FLW 920 "Bank: expected four data macros and one header macro, found $data $header"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size [lindex $data 0]] data_width data_height
lassign [macro_size $header] header_width header_height

# Share out the width as three pin channels and one back-to-back gap.
# Each pair faces one channel (MY on the west, R0 on the east), and the header
# sits flush east with its pins facing the third channel.
set gap $::env(MACRO_CHANNEL_GAP)
set channel [expr {($core_right - $core_left - 4 * $data_width - $header_width - $gap) / 3.0}]
set x0 $core_left
set x1 [expr {$x0 + $data_width + $channel}]
set x2 [expr {$x1 + $data_width + $gap}]
set x3 [expr {$x2 + $data_width + $channel}]
set xh [expr {$core_right - $header_width}]
set data_y [expr {$core_top - $data_height}]
set header_y [expr {$core_top - $header_height}]

# Place the row against the north edge
foreach name $data x [list $x0 $x1 $x2 $x3] orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $data_y] -orientation $orient
}
place_macro -macro_name $header -location [list $xh $header_y] -orientation R0

puts [format "Bank macros: pin channels %.2f um, back-to-back gap %.2f um" $channel $gap]
