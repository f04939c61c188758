# Mean clock latency at the top's registers

proc balance_mean_latency {clock scene} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rob_bank"} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} {
    error "balance: no register clock pins of $clock in scene $scene"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_report {label} {
  foreach scene {slow fast} {
    set core [balance_mean_latency clk $scene]
    set port [balance_mean_latency cfg_clk $scene]
    puts [format "Balance %-6s %-5s clk mean %6.1f ps, cfg_clk mean %6.1f ps, cfg_clk %+6.1f ps" \
      $label $scene $core $port [expr {$port - $core}]]
  }
}
