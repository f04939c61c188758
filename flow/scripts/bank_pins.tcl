# Bank pin edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set chains $::env(SCAN_CHAINS)

# Spread the chain ports along the edge, one slot a chain, so that each chain
# starts and ends near its own strip of flops
set scan_pins {}
for {set k 0} {$k < $chains} {incr k} {
  set pair [list "scan_in\[$k\]" "scan_out\[$k\]"]
  lappend scan_pins {*}$pair
  set_io_pin_constraint -region bottom:[expr {$k * $width / $chains}]-[expr {($k + 1) * $width / $chains}] \
    -pin_names $pair
}

# Put every other signal pin on the south edge
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $scan_pins} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $signal_pins
