# Register port tree balance

# In shift and capture, clk and cfg_clk come from the tester in step and are
# timed together, hold included. The cfg_clk tree serves the register port's
# 144 registers and reached them 305 ps (SS) and 177 ps (FF) before the
# core's tree reached its own, so hold repair put buffers on every path from
# the register port into the core. A chain of buffers at the root of the
# cfg_clk tree delays it to the core's mean latency at SS, and the two stay
# within about 15 ps at FF. Function and BIST keep their crossing bounds,
# which ignore clock latency.

source [file join [file dirname [info script]] top_clock_latency.tcl]

# Read the two trees as built
balance_report built
set block [ord::get_db_block]
set port [$block findBTerm cfg_clk]
set root_net [$port getNet]
set root_loads [$root_net getITerms]
if {[llength $root_loads] != 1} {
  error "balance: cfg_clk port drives [llength $root_loads] pins, expected the root of its tree"
}
set root_pin [lindex $root_loads 0]
lassign [$root_pin getAvgXY] found root_x root_y

# Insert delay stages between the port and the tree's root, one at a time
# while the gap at SS is larger than half a stage
set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set stages {}
set stage_count 0
set stage_delay 0.0
set target [balance_mean_latency clk slow]
set gap [expr {$target - [balance_mean_latency cfg_clk slow]}]
while {$gap > 0.5 * $stage_delay && $stage_count < 40} {
  set stage [odb::dbInst_create $block $stage_master cfg_clk_balance_$stage_count]
  set output [odb::dbNet_create $block cfg_clk_balance_net_$stage_count]
  $output setSigType CLOCK
  set tail [$root_pin getNet]
  $root_pin disconnect
  [$stage findITerm A] connect $tail
  [$stage findITerm Y] connect $output
  $root_pin connect $output
  $stage setLocation [expr {int($root_x)}] [expr {int($root_y)}]
  $stage setPlacementStatus PLACED
  lappend stages $stage
  set root_pin [$stage findITerm A]
  incr stage_count

  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr {$target - [balance_mean_latency cfg_clk slow]}]
  set stage_delay [expr {$last_gap - $gap}]
}

# Keep the stages through repair
foreach stage $stages {
  $stage setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
puts "Balance: $stage_count stages of [$stage_master getName] at the root of cfg_clk"
balance_report placed
