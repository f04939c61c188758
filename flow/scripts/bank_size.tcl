# Bank outline from cell area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

# Sum cell, macro and scan areas
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# Size the core for the routed utilization
set growth $::env(FLOORPLAN_GROWTH)
set target $::env(FLOORPLAN_TARGET_UTIL)
set routed_cells [expr {($cell_area + $scan_growth) * (1.0 + $growth)}]
set core_area [expr {($routed_cells + $macro_area) / $target}]
set aspect $::env(FLOORPLAN_ASPECT)
set width [expr {sqrt($core_area / $aspect)}]

# Keep room for every pin on the south edge, two M5 tracks apart
set pins [llength [$block getBTerms]]
set pin_width [expr {$pins * 2 * 0.048 / 0.9}]
if {$width < $pin_width} {
  set width $pin_width
}
set height [expr {$core_area / $width}]
if {$height > $width * $::env(FLOORPLAN_MAX_ASPECT) || $width > $height * $::env(FLOORPLAN_MAX_ASPECT)} {
  utl::error FLW 901 "Bank outline [format %.1f $width] x [format %.1f $height] um exceeds 2:1."
}

# Snap the height down to pairs of rows, and widen to whole sites for the area
set height [expr {floor($height / 0.54) * 0.54}]
set width [expr {ceil($core_area / $height / 0.054) * 0.054}]
# Keep the rails one row pair inside the die, so that only M6 reaches the edge
set margin 0.54
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

puts [format "Bank size: %d flops, cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $flops $cell_area $scan_growth $macro_area]
puts [format "Bank size: %.1f um2 routed cells at %.0f%% growth, core %.1f um2, outline %.3f x %.3f um" \
  $routed_cells [expr {$growth * 100}] $core_area $width $height]
