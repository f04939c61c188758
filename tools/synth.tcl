# Raven-ROB synthesis with gatesyn

# Read a setting that tools.mk passes in the environment
proc setting {name} {
  if {![info exists ::env($name)]} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
puts "synth: $top into $out"

# Use the slow corner, RVT first so that flops and clock buffers are RVT
set_thread_count [setting SYNTH_THREADS]
read_liberty {*}[setting SYNTH_LIBS]

# Bar cells without a scan twin, so every flop can become SDFHx1 later
set_dont_use [setting SYNTH_DONT_USE]

# Name the resets, and keep every register of the RTL under its own name and polarity
set_reset_inputs [setting SYNTH_RESETS]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Join flattened names with an underscore. A dot in an instance name makes the
# SPEF round trip lose every net on that instance's pins, so the layout's
# parasitics would miss most register nets.
set_flatten_separator _

# Read the RTL
set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

# Constrain in the functional mode
set MODE func
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build, with inner stages for the equivalence checker
puts "synth: building $top"
synthesize -stages $out/stages

# Report cells, area and the worst paths
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 -digits 1 > $out/paths.txt
report_checks -path_count 200 -format end -digits 1 > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt

write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
