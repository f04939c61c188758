# Sensor keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set center_x [expr {round([$die dx] * $::env(KEEPOUT_X))}]
set center_y [expr {round([$die dy] * $::env(KEEPOUT_Y))}]
set x1 [expr {$center_x - $size / 2}]
set y1 [expr {$center_y - $size / 2}]
set x2 [expr {$x1 + $size}]
set y2 [expr {$y1 + $size}]

# Block placement
set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]

# Keep logic out of the keep-out's column of the spine, and a few microns to
# either side. The spine's buses squeeze past the keep-out above and below it,
# and logic placed in that column left the global route short of tracks there.
# The blockage is soft, so repair can still put buffers on the passing wires.
set halo [expr {round($::env(KEEPOUT_HALO) * $dbu)}]
set core [$block getCoreArea]
set column [odb::dbBlockage_create $block [expr {$x1 - $halo}] [$core yMin] [expr {$x2 + $halo}] [$core yMax]]
$column setSoft

# Block routing on every signal layer. The grid generator ends the M7 supply
# straps that it cuts at the obstruction up to 0.24 um inside it, so M7 is
# blocked 1 um wider to keep the straps out of the keep-out itself.
set tech [[ord::get_db] getTech]
set strap_margin [expr {round(1.0 * $dbu)}]
foreach name $::env(KEEPOUT_LAYERS) {
  set margin [expr {$name eq "M7" ? $strap_margin : 0}]
  odb::dbObstruction_create $block [$tech findLayer $name] [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
    [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# Cut the rows under the keep-out and a ring around it. The global router's
# gcells that the keep-out covers in part keep only a few tracks, and a pin
# placed in them still draws its wires in.
set clearance [expr {round($::env(KEEPOUT_CLEARANCE) * $dbu)}]
set cut_x1 [expr {$x1 - $clearance}]
set cut_y1 [expr {$y1 - $clearance}]
set cut_x2 [expr {$x2 + $clearance}]
set cut_y2 [expr {$y2 + $clearance}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cut_y2 || [$box yMax] <= $cut_y1 || [$box xMin] >= $cut_x2 || [$box xMax] <= $cut_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x1 - $row_left) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_left [expr {$row_left + int(ceil(($cut_x2 - $row_left) / double($site_width))) * $site_width}]
  set east_sites [expr {($row_right - $east_left) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_left $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

puts [format "Top keep-out: %.3f %.3f %.3f %.3f um on $::env(KEEPOUT_LAYERS)" \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
