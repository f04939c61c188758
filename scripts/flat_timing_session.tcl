# Flat timing of one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set started [clock seconds]
proc progress {text} {
  puts "flat_timing $::mode $::corner: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the cells of every threshold voltage and the register files
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
progress "read [llength $::env(FLAT_LIBS)] Liberty files"

# Link the top over the banks' own netlists
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rob_top
set banks [get_cells u_bank*]
if {[llength $banks] != 8} {
  error "expected eight banks, found [llength $banks]"
}
progress "linked rob_top with [llength $banks] banks"

# Read the top's parasitics and each bank's under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set drivers [llength [get_nets -hierarchical *]]
progress "read parasitics, $unannotated of $drivers nets without them"

# Name the nets without parasitics. They are expected to be nets whose driver
# and loads touch on one pin shape, so that the router drew no wire.
set listing [file join $::env(FLAT_OUT) flat_${mode}_$corner.unannotated]
with_output_to_variable unannotated_report {report_parasitic_annotation -report_unannotated}
set handle [open $listing w]
puts $handle $unannotated_report
close $handle
progress "listed the nets without parasitics in $listing"

# Propagate clocks through both levels' trees. Before the top has its tree,
# every clock stays ideal, so the banks' trees are left out as well.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
set ::MODE $mode
read_sdc $::env(FLAT_SDC)

# Put the banks' register files on their BIST side in bist, as each bank's own
# constraints do. The top's constraints leave that to the banks' timing views,
# which a flat run does not read.
if {$mode eq "bist"} {
  set selects [get_cells -hierarchical -filter "ref_name =~ *DF*" {*u_bist?sel?_*DFF*}]
  set owners [lsort -unique [lmap flop $selects {lindex [split [get_full_name $flop] /] 0}]]
  if {$owners ne [lmap bank $banks {get_full_name $bank}]} {
    error "expected a BIST select in each bank, found [llength $selects] in $owners"
  }
  foreach flop $selects {
    set true_pins [get_pins -quiet -of_objects $flop -filter "direction == output && name == Q"]
    set inverted_pins [get_pins -quiet -of_objects $flop -filter "direction == output && name == QN"]
    if {[llength $true_pins]} { set_case_analysis 1 $true_pins }
    if {[llength $inverted_pins]} { set_case_analysis 0 $inverted_pins }
  }
}
progress "read the constraints ($::env(FLAT_CLOCKS) clocks)"

# Report the worst paths of each side
set report [file join $out flat_${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Write the figures in ps
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set summary [open [file join $out flat_${mode}_$corner.summary] w]
puts $summary [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f unannotated %d nets %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $drivers]
close $summary
progress [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
