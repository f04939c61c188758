# Top outline from the bank outline

set db [ord::get_db]
set bank [$db findMaster rob_bank]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

# Four banks a row with their channels, inside the ring, on whole sites and rows
set site 0.054
set row 0.27
set channel [expr {floor($::env(FLOORPLAN_CHANNEL) / $site) * $site}]
set ring_x [expr {ceil($::env(FLOORPLAN_RING) / $site) * $site}]
set ring_y [expr {ceil($::env(FLOORPLAN_RING) / $row) * $row}]
set core_width [expr {4 * $bank_width + 3 * $channel}]
set width [expr {$core_width + 2 * $ring_x}]
set core_height [expr {ceil(($width / $::env(FLOORPLAN_ASPECT) - 2 * $ring_y) / (2 * $row)) * 2 * $row}]
set height [expr {$core_height + 2 * $ring_y}]
set spine [expr {$core_height - 2 * $bank_height}]
if {$spine < $::env(FLOORPLAN_MIN_SPINE)} {
  utl::error FLW 930 "Top: spine of [format %.1f $spine] um is below $::env(FLOORPLAN_MIN_SPINE) um."
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $ring_x $ring_y [expr {$width - $ring_x}] [expr {$height - $ring_y}]]

puts [format "Top size: bank %.3f x %.3f um, channel %.3f um, outline %.3f x %.3f um, spine %.2f um" \
  $bank_width $bank_height $channel $width $height $spine]
