#!/usr/bin/env tclsh
# Static drop per rail over both levels

package require json

set here [file dirname [file normalize [info script]]]
set out [file normalize $::env(IR_OUT)]
set supply $::env(IR_SUPPLY)
set pitch $::env(IR_BUMP_PITCH)
set threads [expr {[info exists ::env(IR_THREADS)] ? $::env(IR_THREADS) : 3}]
set limits {bank 0.5 top 2.5 both 3.0}
set tolerance 10.0
set scale 1.25
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

proc fail {text} {
  puts "ir_drop: FAIL, $text"
  exit 1
}

# Register file power in each workload, in watts, and why: the stated power
# is one read and one write a cycle at 900 MHz. March C- makes one access a
# cycle, so BIST takes half. In shift scan_en opens the clock gates, so each
# file may see both ports clocked in every 10 ns cycle: the stated energy a
# cycle at 100 MHz.
set macro_power {
  workload {fakeregfile_64x64 1.8e-3 fakeregfile_32x46 1.0e-3}
  bist {fakeregfile_64x64 0.9e-3 fakeregfile_32x46 0.5e-3}
  shift {fakeregfile_64x64 0.2e-3 fakeregfile_32x46 0.111e-3}
}
set modes {workload func bist bist shift shift}

# Check the inputs
foreach name {IR_BANK_DEF IR_TOP_DEF IR_BANK_SDC IR_TOP_SDC IR_BANK_LEF IR_BANK_LIB IR_SIGNOFF_BANK IR_SIGNOFF_TOP
              IR_BANK_FEEDS IR_TOP_FEEDS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "missing $name [expr {[info exists ::env($name)] ? $::env($name) : {(not set)}}]"
  }
}
foreach path [concat $::env(IR_LEFS) $::env(IR_MACRO_LEFS) $::env(IR_LIBS)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
foreach name {workload bist} {
  if {![file isfile [file join $::env(IR_ACTIVITY) $name.saif]]} {
    fail "no activity of the $name run in $::env(IR_ACTIVITY)"
  }
}
file mkdir $out
foreach stale [glob -nocomplain -directory $out *.summary *.tsv *.saif *.txt *.csv *.log *.lib] {
  file delete $stale
}

# Copy the layouts in first, because the flow may write new ones meanwhile
file mkdir [file join $out inputs]
foreach {name level kind} {IR_BANK_DEF bank def IR_TOP_DEF top def IR_BANK_SPEF bank spef IR_TOP_SPEF top spef} {
  if {$kind eq "spef" && (![info exists ::env($name)] || ![file isfile $::env($name)])} {
    puts "ir_drop: no routed parasitics of the $level, so its power takes wires estimated from placement"
    continue
  }
  set copy [file join $out inputs $level.$kind]
  puts "ir_drop: $name is $::env($name), written [clock format [file mtime $::env($name)] -format {%Y-%m-%d %H:%M:%S}]"
  file copy -force $::env($name) $copy
  set input($level,$kind) $copy
}

# Run a command, echoing its progress lines and keeping its log
proc run {log pattern args} {
  set channel [open "|[list {*}$args 2>@1]" r]
  set handle [open $log w]
  set lines {}
  while {[gets $channel line] >= 0} {
    puts $handle $line
    lappend lines $line
    if {[regexp $pattern $line]} {
      puts $line
    }
  }
  close $handle
  if {[catch {close $channel} error]} {
    fail "[file tail [lindex $args 0]] stopped ($error), see $log"
  }
  return $lines
}

# Run several sessions of the layout tool at once, each on one thread
set finished {}
proc sessions {jobs} {
  global here out threads logs tags
  set running {}
  set failed {}
  while {[llength $jobs] || [llength $running]} {
    while {[llength $jobs] && [llength $running] < $threads} {
      set jobs [lassign $jobs job]
      lassign $job tag script settings
      set command [list env {*}[lmap {key value} $settings {string cat $key = $value}] \
        openroad -no_splash -threads 1 -exit [file join $here $script]]
      set channel [open "|$command 2>@1" r]
      fconfigure $channel -blocking 0 -buffering line
      set logs($channel) [open [file join $out $tag.log] w]
      set tags($channel) $tag
      fileevent $channel readable [list session_line $channel]
      lappend running $channel
    }
    if {![llength $::finished]} {
      vwait ::finished
    }
    foreach channel $::finished {
      close $logs($channel)
      fconfigure $channel -blocking 1
      if {[catch {close $channel} error]} {
        lappend failed "$tags($channel) ($error)"
      }
      set running [lsearch -all -inline -not -exact $running $channel]
    }
    set ::finished {}
  }
  if {[llength $failed]} {
    fail "sessions stopped: [join $failed {, }]; see their logs in $out"
  }
}

proc session_line {channel} {
  global logs
  while {[gets $channel line] >= 0} {
    puts $logs($channel) $line
    if {[string match "ir_drop *" $line] || [string match {*ERROR*} $line]} {
      puts $line
    }
  }
  if {[eof $channel]} {
    fileevent $channel readable {}
    lappend ::finished $channel
  }
}

# Read the sign-off command's drop of each rail from its report
proc signoff_drops {path} {
  set handle [open $path]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report checks ir items]} {
    fail "$path has no ir check"
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      if {![regexp {([0-9.eE+-]+) mV at (\S+)} [dict get $item text] -> millivolts where]} {
        fail "unreadable item drop/$net in $path: [dict get $item text]"
      }
      dict set drops $net [list [expr {$millivolts / 1e3}] $where]
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $drops $net]} {
      fail "$path gives no drop of $net (ir: [dict get $report checks ir status])"
    }
  }
  set watts ""
  if {[dict exists $report checks power figures power_mw value]} {
    set watts [expr {[dict get $report checks power figures power_mw value] / 1e3}]
  }

  # Take the banks' power as the run took it: its table of instances holds
  # what their Liberty states, and its macro power adds the bank's own run
  set banks [dict create]
  set table [file join [file dirname $path] power instances.tsv]
  if {[file isfile $table]} {
    set handle [open $table]
    while {[gets $handle line] >= 0} {
      set fields [split $line "\t"]
      if {[lindex $fields 1] eq "rob_bank"} {
        dict set banks [lindex $fields 0] [lindex $fields end]
      }
    }
    close $handle
  }
  if {[dict size $banks] && [dict exists $report checks power figures macro_power_mw value]} {
    set listed [tcl::mathop::+ {*}[dict values $banks]]
    set added [expr {([dict get $report checks power figures macro_power_mw value] / 1e3 - $listed) / [dict size $banks]}]
    dict for {name listed} $banks {
      dict set banks $name [expr {$listed + $added}]
    }
  }
  # Name the layout that the run judged, by the hash of its DEF
  set layout ""
  dict for {file digest} [expr {[dict exists $report inputs] ? [dict get $report inputs] : {}}] {
    if {[string match *.def $file]} {
      set layout $digest
    }
  }
  return [list $drops $watts $banks $layout]
}

foreach level {bank top} {
  set signoff($level) [signoff_drops $::env([string toupper IR_SIGNOFF_$level])]
  set line "ir_drop: the sign-off run of the $level reads"
  dict for {net figure} [lindex $signoff($level) 0] {
    append line [format " %s %.3f mV at %s," $net [expr {1e3 * [lindex $figure 0]}] [lindex $figure 1]]
  }
  puts [string trimright $line ,]
}



# Feed points: the bumps at the given pitch, where the top's M7 straps land
# on each bank, and the sign-off configuration's own points
file mkdir [file join $out feeds]
run [file join $out feeds.log] {^ir_feeds: (FAIL|the|[0-9]+ V.. bump)} python3 [file join $here ir_feeds.py] \
  --top-def $input(top,def) --bank-def $input(bank,def) --pitch $pitch --supply $supply \
  --top-signoff $::env(IR_TOP_FEEDS) --bank-signoff $::env(IR_BANK_FEEDS) --out [file join $out feeds]
set handle [open [file join $out feeds bank_feeds.txt]]
while {[gets $handle line] >= 0} {
  lassign $line bank net set
  dict set feed_set $bank $net $set
}
close $handle

# Activity of each level in each workload. The bank of the most register
# toggles stands for all eight, and bank 0 is kept as the sign-off command
# takes it.
set activity [file join $out activity]
file mkdir $activity
foreach workload {workload bist} {
  set busiest {}
  set most -1
  foreach bank $banks {
    set lines [run [file join $activity ${workload}_$bank.log] {FAIL} python3 [file join $here ir_activity.py] \
      --def $input(bank,def) --saif [file join $::env(IR_ACTIVITY) $workload.saif] --scope rob_tb/dut/$bank \
      --out [file join $activity ${workload}_$bank.tcl]]
    if {![regexp {(\d+) register toggles} [lindex $lines end] -> toggles]} {
      fail "unreadable activity summary: [lindex $lines end]"
    }
    if {$toggles > $most} {
      set most $toggles
      set busiest $bank
    }
  }
  set stand($workload) $busiest
  puts "ir_drop: $workload: $busiest has the most register toggles ($most) and stands for every bank"
  run [file join $activity ${workload}_top.log] {^ir_activity} python3 [file join $here ir_activity.py] \
    --def $input(top,def) --saif [file join $::env(IR_ACTIVITY) $workload.saif] --scope rob_tb/dut \
    --out [file join $activity ${workload}_top.tcl]
}
foreach level {bank top} {
  run [file join $activity shift_$level.log] {^ir_activity} python3 [file join $here ir_activity.py] \
    --def $input($level,def) --shift-cycles 10000 --out [file join $activity shift_$level.tcl]
}

# Views of the register files and the bank for the power sessions, with
# their clock-to-output arcs made combinational. With them left as they are,
# the power analysis gives no activity and no power at all to the pins behind
# such outputs (7,367 at the top), even where the run annotates them.
proc power_view {library} {
  set handle [open $library]
  set view [read $handle]
  close $handle
  set edges [regsub -all {timing_type : rising_edge;} $view {timing_type : combinational;} view]
  if {!$edges} {
    fail "no clock-to-output arc in $library"
  }
  set copy [file join $::out power_[file tail $library]]
  set handle [open $copy w]
  puts -nonewline $handle $view
  close $handle
  puts "ir_drop: $edges clock-to-output arcs of [file tail $library] made combinational for the power sessions"
  return $copy
}
set power_libs [lmap library $::env(IR_LIBS) {
  expr {[string match fakeregfile_* [file tail $library]] ? [power_view $library] : $library}
}]
set bank_power_lib [power_view $::env(IR_BANK_LIB)]

# Power of every instance, for each level and workload
set bank_lefs [concat $::env(IR_LEFS) $::env(IR_MACRO_LEFS)]
set top_lefs [concat $::env(IR_LEFS) [list $::env(IR_BANK_LEF)]]
set power_jobs {}
dict for {workload mode} $modes {
  foreach level {bank top} {
    set jobs {}
    if {$level eq "bank" && $workload ne "shift"} {
      foreach bank [lsort -unique [list $stand($workload) {*}[expr {$workload eq "workload" ? "u_bank0" : ""}]]] {
        lappend jobs ${workload}_$bank [file join $activity ${workload}_$bank.tcl]
      }
    } else {
      lappend jobs $workload [file join $activity ${workload}_$level.tcl]
    }
    # Give each run a session of its own, because the nets bounded in one
    # run would keep their bound in the next. The top reads the bank's
    # typical view for the load of its input pins.
    foreach {job table} $jobs {
      set settings [list IR_OUT $out IR_LEVEL $level IR_MODE $mode PLATFORM_DIR $::env(PLATFORM_DIR) \
        IR_DEF $input($level,def) IR_SDC $::env([string toupper IR_${level}_SDC]) \
        IR_LEFS [expr {$level eq "bank" ? $bank_lefs : $top_lefs}] \
        IR_LIBS [expr {$level eq "bank" ? $power_libs : [concat $power_libs [list $bank_power_lib]]}] \
        IR_JOBS [list $job $table]]
      if {[info exists input($level,spef)]} {
        lappend settings IR_SPEF $input($level,spef)
      }
      lappend power_jobs [list power_${level}_$job ir_power.tcl $settings]
    }
  }
}
sessions $power_jobs
foreach table [list workload_u_bank0 workload_$stand(workload) bist_$stand(bist) shift] {
  if {![file isfile [file join $out power_$table.tsv]]} {
    fail "the power session wrote no power_$table.tsv"
  }
}

# Read one level's summary of drops, feed drops and power
proc read_summary {level} {
  global out
  set path [file join $out ir_$level.summary]
  if {![file isfile $path]} {
    fail "the $level session wrote no summary"
  }
  set figures [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^drop (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> case net drop where x y]} {
      dict set figures drop $case $net $drop
      dict set figures where $case $net "$where ($x, $y)"
    } elseif {[regexp {^feed (\S+) (\S+) (\S+) (\S+)$} $line -> case net bank drop]} {
      dict set figures feed $case $net $bank $drop
    } elseif {[regexp {^power (\S+) (\S+) (\S+)$} $line -> case net watts]} {
      dict set figures power $case $watts
    } else {
      fail "unreadable line in $path: $line"
    }
  }
  close $handle
  return $figures
}

proc case_line {args} {
  return [join $args " "]
}

# Bank: the sign-off command's case (bank 0's run, each register file at
# one node of its pins, its feed points, 1.0 times), the same with the files
# spread, then each workload at 1.25 times from each set of feed points
set feeds [file join $out feeds]
set handle [open [file join $out cases_bank.txt] w]
puts $handle [case_line name calibration power [file join $out power_workload_u_bank0.tsv] scale 1.0 \
  macros [list [dict get $macro_power workload]] spread 0 \
  feeds [list [list VDD $feeds/bank_signoff_VDD.vsrc VSS $feeds/bank_signoff_VSS.vsrc]]]
puts $handle [case_line name spread power [file join $out power_workload_u_bank0.tsv] scale 1.0 \
  macros [list [dict get $macro_power workload]] spread 1 \
  feeds [list [list VDD $feeds/bank_signoff_VDD.vsrc VSS $feeds/bank_signoff_VSS.vsrc]]]
set sets [lsort -unique [lmap bank $banks {dict get $feed_set $bank VDD}]]
foreach set $sets {
  foreach {workload table} [list workload workload_$stand(workload) bist bist_$stand(bist) shift shift] {
    puts $handle [case_line name ${workload}_$set power [file join $out power_$table.tsv] scale $scale \
      macros [list [dict get $macro_power $workload]] spread 1 \
      feeds [list [list VDD $feeds/bank_${set}_VDD.vsrc VSS $feeds/bank_${set}_VSS.vsrc]]]
  }
}
close $handle
set common [list IR_OUT $out IR_SUPPLY $supply PLATFORM_DIR $::env(PLATFORM_DIR)]
sessions [list [list ir_bank ir_drop_level.tcl [concat $common [list IR_LEVEL bank IR_DEF $input(bank,def) \
  IR_LEFS $bank_lefs IR_CASES [file join $out cases_bank.txt]]]]]
set bank [read_summary bank]

# Top: each bank draws the bank's power of the same case. In the sign-off
# case the bank takes it at one node of its pins, at the power that the
# sign-off run gave it; in the workloads at its feed points, where the
# bank's own drop is added.
set given_banks [lindex $signoff(top) 2]
if {[dict size $given_banks]} {
  puts [format "ir_drop: the sign-off run of the top counts each bank at %.3f mW, and so does its case here" \
    [expr {1e3 * [tcl::mathfunc::max {*}[dict values $given_banks]]}]]
}
set handle [open [file join $out cases_top.txt] w]
puts $handle [case_line name calibration power [file join $out power_workload.tsv] scale 1.0 macros {{}} spread 0 \
  banks [list [concat {*}[lmap name $banks {list $name [expr {[dict exists $given_banks $name] ? [dict get $given_banks $name] : [dict get $bank power calibration]}]}]]] \
  feeds [list [list VDD $feeds/top_signoff_VDD.vsrc VSS $feeds/top_signoff_VSS.vsrc]]]
foreach workload {workload bist shift} {
  set watts [expr {[dict get $bank power ${workload}_[lindex $sets 0]] / $scale}]
  puts $handle [case_line name $workload power [file join $out power_$workload.tsv] scale $scale macros {{}} spread 1 \
    banks [list [concat {*}[lmap name $banks {list $name $watts}]]] \
    feeds [list [list VDD $feeds/top_VDD.vsrc VSS $feeds/top_VSS.vsrc]]]
}
close $handle
sessions [list [list ir_top ir_drop_level.tcl [concat $common [list IR_LEVEL top IR_DEF $input(top,def) \
  IR_LEFS $top_lefs IR_CASES [file join $out cases_top.txt] IR_FEED_PINS [file join $feeds top_feeds.txt]]]]]
set top [read_summary top]

# Drop of one instance in a voltage file, or nothing if it has none
proc node_drop {path name net} {
  global supply
  if {![file isfile $path]} {
    return ""
  }
  set handle [open $path]
  set found ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[string map {\\ {}} [lindex $fields 0]] eq $name} {
      set volts [lindex $fields end]
      set found [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      break
    }
  }
  close $handle
  return $found
}

# Calibration: the sign-off case against the sign-off command's own drops,
# at their worst and at the sign-off's worst node, on the same layouts
set calibrated 1
foreach level {bank top} {
  lassign $signoff($level) given given_watts given_banks layout
  set digest [lindex [exec sha256sum $input($level,def)] 0]
  if {$layout ne $digest} {
    puts "ir_drop: the sign-off report of the $level judged another layout (DEF [string range $layout 0 11], here [string range $digest 0 11])"
    set calibrated 0
  }
  set own [set $level]
  set line "ir_drop: calibration, $level at 1.0 times the workload:"
  foreach net {VDD VSS} {
    lassign [dict get $given $net] theirs where
    set mine [dict get $own drop calibration $net]
    set at [node_drop [file join $out voltage_${level}_calibration_$net.csv] $where $net]
    foreach figure [list $mine $at] {
      if {$figure eq "" || $theirs <= 0 || abs(100.0 * ($figure - $theirs) / $theirs) > $tolerance} {
        set calibrated 0
      }
    }
    append line [format " %s worst %.3f mV against the sign-off's %.3f mV (%+.1f%%)" $net [expr {1e3 * $mine}] \
      [expr {1e3 * $theirs}] [expr {$theirs > 0 ? 100.0 * ($mine - $theirs) / $theirs : 0}]]
    if {$at eq ""} {
      append line ", no node $where here,"
    } else {
      append line [format " and %.3f mV at its %s (%+.1f%%)," [expr {1e3 * $at}] $where \
        [expr {$theirs > 0 ? 100.0 * ($at - $theirs) / $theirs : 0}]]
    }
  }
  append line [format " power %.2f mW" [expr {1e3 * [dict get $own power calibration]}]]
  if {$given_watts ne ""} {
    append line [format " against %.2f mW" [expr {1e3 * $given_watts}]]
  }
  puts $line
}

# Add the levels per rail and workload: each bank's worst drop from its own
# feed points on top of the top's drop at those points. A cell of the top
# sees the top's drop alone, so the worst over both levels is the larger of
# the top's worst and the worst sum.
set failures {}
set worst_both 0.0
puts "ir_drop: estimates at 1.25 times each workload, register files at their stated power"
puts [format "%-8s %-4s %8s %8s %7s %7s %7s %7s %7s  %s" workload rail "bank mW" "top mW" "bank %" "top %" "feed %" \
  "sum %" "both %" "sum at"]
foreach workload {workload bist shift} {
  foreach net {VDD VSS} {
    set bank_worst 0.0
    set sum 0.0
    set sum_bank ""
    foreach name $banks {
      set own [dict get $bank drop ${workload}_[dict get $feed_set $name $net] $net]
      set bank_worst [expr {max($bank_worst, $own)}]
      if {![dict exists $top feed $workload $net $name]} {
        fail "no drop at the feed points of $name in $workload $net"
      }
      set both [expr {$own + [dict get $top feed $workload $net $name]}]
      if {$both > $sum} {
        set sum $both
        set sum_bank $name
      }
    }
    set percent(bank) [expr {100.0 * $bank_worst / $supply}]
    set percent(top) [expr {100.0 * [dict get $top drop $workload $net] / $supply}]
    set percent(feed) [expr {100.0 * [dict get $top feed $workload $net $sum_bank] / $supply}]
    set percent(sum) [expr {100.0 * $sum / $supply}]
    set percent(both) [expr {max($percent(sum), $percent(top))}]
    puts [format "%-8s %-4s %8.2f %8.2f %7.3f %7.3f %7.3f %7.3f %7.3f  %s" $workload $net \
      [expr {1e3 * [dict get $bank power ${workload}_[lindex $sets 0]]}] [expr {1e3 * [dict get $top power $workload]}] \
      $percent(bank) $percent(top) $percent(feed) $percent(sum) $percent(both) $sum_bank]
    dict for {part limit} $limits {
      if {$percent($part) > $limit} {
        lappend failures [format "%s %s in %s %.3f%% over %.1f%%" $part $net $workload $percent($part) $limit]
      }
    }
    if {$percent(both) > $worst_both} {
      set worst_both $percent(both)
      set worst_case "$workload $net"
      set worst_parts [list $workload $net $sum_bank]
    }
  }
}

# Show where the worst lies: the top's worst nodes and drop map in the worst
# case, and those of the bank from its worst set of feed points
lassign $worst_parts workload net
set set [lindex $sets 0]
foreach candidate $sets {
  if {[dict get $bank drop ${workload}_$candidate $net] > [dict get $bank drop ${workload}_$set $net]} {
    set set $candidate
  }
}
foreach level {bank top} case [list ${workload}_$set $workload] sources [list bank_${set}_$net top_$net] {
  puts "ir_drop: worst $level node in $workload, $net: [dict get [set $level] where $case $net]\
    (list in worst_${level}_${case}_$net.txt)"
  run [file join $out map_$level.log] {^ir_map} python3 [file join $here ir_map.py] \
    --voltages [file join $out voltage_${level}_${case}_$net.csv] --supply [expr {$net eq "VDD" ? $supply : 0}] \
    --sources [file join $feeds $sources.vsrc] --um-per-pixel [expr {$level eq "bank" ? 0.25 : 1.0}] --dot [expr {$level eq "bank" ? 4 : 2}] \
    --out [file join $out map_${level}_${case}_$net.png]
}

set figure [format "worst %.3f%% of %.2f V over both levels (%s) with bumps at %s um, an estimate on the stated register file power" \
  $worst_both $supply $worst_case $pitch]
if {!$calibrated} {
  puts "ir_drop: FAIL, the sign-off case is more than $tolerance% from the sign-off command's drop, so the estimate is not trusted; $figure"
  exit 1
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "ir_drop: over the limit, $failure"
  }
  puts "ir_drop: FAIL, $figure, [llength $failures] figures over their limits"
  exit 1
}
puts "ir_drop: PASS, $figure"
