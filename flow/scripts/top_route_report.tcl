# Top stage report

set stage $::top_stage
set report $::env(REPORTS_DIR)/top_$stage.rpt
set summary $::env(REPORTS_DIR)/top_$stage.summary
set lines {}

# Slack of every scene
foreach scene [get_scenes] {
  set name [get_name $scene]
  lappend lines [format "%-8s %-14s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f" $stage $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}

# Read the bank's insertion delay from its timing view, as the mean of the
# early and late tree paths at the given input slew
proc bank_insertion {corner slew} {
  set file [open $::env(BANK_ABSTRACT)/rob_bank_$corner.lib]
  set text [read $file]
  close $file
  set clock [string range $text [string first {pin("clk")} $text] end]
  set tables {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $type;\[^\}\]*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]*)\"" $clock -> template values
    regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set low [lindex $slews [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
        set value [expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
        break
      }
    }
    lappend tables $value
  }
  return [expr {([lindex $tables 0] + [lindex $tables 1]) / 2.0}]
}

# Clock latency at the registers, and at the banks with their own insertion
proc top_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
set banks [lsort -dictionary [get_cells -hierarchical -filter "ref_name == rob_bank"]]
foreach scene {slow fast} {
  set times {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rob_bank"} {
      continue
    }
    set time [top_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%-8s %-14s clk register latency mean %6.1f min %6.1f max %6.1f ps over %d pins" $stage $scene \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  foreach bank $banks {
    set pin [get_pins -of_objects $bank -filter "name == clk"]
    set time [top_arrival $pin $scene]
    set slew [get_property $pin slew_max]
    set inside [bank_insertion $scene $slew]
    lappend lines [format "%-8s %-14s %-10s pin %6.1f + bank %6.1f = %6.1f ps, %+6.1f from the mean" $stage $scene \
      [get_full_name $bank] $time $inside [expr {$time + $inside}] [expr {$time + $inside - $mean}]]
  }
}

# Cell area, hold buffers, threshold voltages and utilization
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
set hold_cells 0
set spare_cells 0
set spare_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match *DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr spare_cells
    continue
  }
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
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
lappend lines [format "%-8s cells %d, area %.1f um2, %d hold buffers of %.1f um2 (%.1f%%), %d SLVT cells (%.2f%%)" \
  $stage $cells $cell_area $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $slvt [expr {100.0 * $slvt / $cells}]]
lappend lines [format "%-8s spare cells %d of %.1f um2 apart from the cells above" $stage $spare_cells $spare_area]
lappend lines [format "%-8s utilization %.1f%% (cells, spare cells and banks over the core), %.1f%% of the core outside the banks" \
  $stage [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $spare_area) / ($core_area - $macro_area)}]]

# Walk the scan enable's buffer tree down to its loads
set front [get_nets -of_objects [get_ports scan_en]]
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
lappend lines [format "%-8s scan_en: %d loads behind %d buffers and inverters in %d levels, widest net %d pins" \
  $stage $loads $repeaters $levels $widest]

# Write the summary, then the paths and the tree
set file [open $summary w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
set file [open $report w]
proc top_report {file args} {
  with_output_to_variable text $args
  puts $file $text
}
top_report $file report_design_area
top_report $file report_clock_latency
top_report $file report_clock_skew -setup
top_report $file report_clock_skew -hold
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts $file "== $name"
  top_report $file report_checks -scenes $name -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  top_report $file report_checks -scenes $name -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
}

# Check the known long paths: the response merge, the return fan-out and scan_en
puts $file "== response merge"
top_report $file report_checks -scenes slow -path_delay max -through [get_pins -of_objects $banks -filter "name =~ rsp_*"] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1
puts $file "== return fan-out"
top_report $file report_checks -scenes slow -path_delay max -to [get_pins -of_objects $banks -filter "name =~ rtn_*"] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1
puts $file "== scan_en tree"
top_report $file report_checks -scenes capture_slow -path_delay max -from [get_ports scan_en] -fields {slew cap fanout} -digits 1
top_report $file report_checks -scenes capture_fast -path_delay min -from [get_ports scan_en] -fields {slew cap fanout} -digits 1
top_report $file report_check_types -max_slew -max_capacitance -max_fanout -violators
close $file
