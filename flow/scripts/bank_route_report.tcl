# Bank stage report

set stage $::bank_stage
set report $::env(REPORTS_DIR)/bank_$stage.rpt
set summary $::env(REPORTS_DIR)/bank_$stage.summary
set lines {}

# Slack of every scene
foreach scene [get_scenes] {
  set name [get_name $scene]
  lappend lines [format "%-8s %-14s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f" $stage $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}

# Clock latency at the registers and at the macro pins
proc bank_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
foreach scene {slow fast} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [bank_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%-8s %-14s register latency mean %6.1f min %6.1f max %6.1f ps over %d pins" $stage $scene \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "name =~ *clk"] {
    set time [bank_arrival $pin $scene]
    lappend lines [format "%-8s %-14s %-22s latency %6s ps, %+6.1f from the mean" $stage $scene [get_full_name $pin] \
      [format %.1f $time] [expr {$time - $mean}]]
  }
}

# Cell area, hold buffers and threshold voltages
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set spare_cells 0
set spare_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match *DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr spare_cells
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
lappend lines [format "%-8s cells %d, area %.1f um2, %d hold buffers of %.1f um2 (%.1f%%), %d SLVT cells (%.2f%%)" \
  $stage $cells $cell_area $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $slvt [expr {100.0 * $slvt / $cells}]]
lappend lines [format "%-8s spare cells %d of %.1f um2 apart from the cells above" $stage $spare_cells $spare_area]

# Walk the BIST select's buffer tree down to its loads
set select [get_cells -hierarchical {*u_bist?sel?_*DFF*}]
set front [get_nets -of_objects [get_pins -of_objects $select -filter "direction == output"]]
set levels 0
set repeaters 0
set loads 0
set widest 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $sinks])}]
    foreach pin $sinks {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        incr repeaters
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr loads
      }
    }
  }
  if {[llength $next]} {
    incr levels
  }
  set front $next
}
lappend lines [format "%-8s BIST select: %d loads behind %d buffers and inverters in %d levels, widest net %d pins" \
  $stage $loads $repeaters $levels $widest]

# Write the summary, then the paths and the tree
set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
set file [open $report w]
proc bank_report {file args} {
  with_output_to_variable text $args
  puts $file $text
}
bank_report $file report_design_area
bank_report $file report_clock_latency
bank_report $file report_clock_skew -setup
bank_report $file report_clock_skew -hold
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts $file "== $name"
  bank_report $file report_checks -scenes $name -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  bank_report $file report_checks -scenes $name -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
}

# Check the BIST select and scan enable trees
puts $file "== BIST select tree"
bank_report $file report_checks -scenes slow -path_delay max \
  -through [get_pins -of_objects $select -filter "direction == output"] -fields {slew cap fanout} -digits 1
puts $file "== scan_en tree"
bank_report $file report_checks -scenes capture_slow -path_delay max -from [get_ports scan_en] -fields {slew cap fanout} -digits 1
bank_report $file report_checks -scenes capture_fast -path_delay min -from [get_ports scan_en] -fields {slew cap fanout} -digits 1
bank_report $file report_check_types -max_slew -max_capacitance -max_fanout -violators
close $file
