# Flat timing across the hierarchy

source scripts/flat/sessions.tcl
set modes [setting FLAT_MODES {func mbist shift}]
set corners [setting FLAT_CORNERS {slow fast}]
set started [clock seconds]
set failures {}

# Check the modes and corners
# Every mode with constraints of its own is timed at both sign-off corners,
# so a shorter list fails the run.
set constrained {}
foreach path [lsort [glob constraints/karlo_tfm/*.sdc]] {
  set channel [open $path]
  if {[regexp -line {^set sdc_mode (\w+)} [read $channel] -> mode]} {
    lappend constrained $mode
  }
  close $channel
}
if {![llength $constrained]} {
  lappend failures "no mode found in constraints/karlo_tfm"
}
foreach mode $constrained {
  if {$mode ni $modes} {
    lappend failures "mode $mode has constraints but is not timed"
  }
}
foreach corner {slow fast} {
  if {$corner ni $corners} {
    lappend failures "the $corner corner is not timed"
  }
}
puts "flat_timing: modes [join $modes {, }] of [join $constrained {, }], corners [join $corners {, }]"

# Prepare the netlists and parasitics
if {[catch {prepare_inputs} prepared]} {
  puts $prepared
  foreach failure $failures {
    puts "flat_timing: $failure"
  }
  puts "flat_timing: FAIL"
  exit 1
}

# Time every mode at every corner
set pairs {}
foreach mode $modes {
  foreach corner $corners {
    lappend pairs [list $mode $corner]
  }
}
set status [run_sessions scripts/flat/timing_session.tcl timing $pairs $prepared]

# Collect the figures
set keys {parasitics without_parasitics unannotated partial spef_findings open_drivers parasitic_sample
  setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations unconstrained
  setup_findings setup_by_level hold_by_level top_to_lane_setup_wns top_to_lane_hold_wns lane_to_top_setup_wns lane_to_top_hold_wns
  top_to_lane_setup_path top_to_lane_hold_path lane_to_top_setup_path lane_to_top_hold_path}
set row_format "%-6s %-5s %8s %10s %8s %10s %8s %8s %8s %8s %5s %6s"
set rows {}
foreach pair $pairs {
  lassign $pair mode corner
  set name timing_${mode}_$corner
  if {[dict get $status $name] ne "ok"} {
    set result "session [dict get $status $name], see $flat_build/logs/$name.log"
  }
  if {[dict get $status $name] ne "ok" || [catch {read_result $name $keys} result]} {
    lappend failures "$mode $corner: $result"
    lappend rows [format "%-6s %-5s %s" $mode $corner "no figures"]
    continue
  }
  lappend rows [format $row_format $mode $corner \
    [dict get $result setup_wns] [dict get $result setup_tns] [dict get $result hold_wns] [dict get $result hold_tns] \
    [dict get $result top_to_lane_setup_wns] [dict get $result lane_to_top_setup_wns] \
    [dict get $result top_to_lane_hold_wns] [dict get $result lane_to_top_hold_wns] [dict get $result unconstrained] \
    [expr {[dict get $result unannotated] + [dict get $result partial]}]]
  foreach check {setup hold} {
    if {[dict get $result ${check}_wns] < 0} {
      lappend failures "$mode $corner: $check WNS [dict get $result ${check}_wns] ns, [dict get $result ${check}_violations] endpoints, by level [dict get $result ${check}_by_level]"
    }
  }
  if {[dict get $result setup_findings] > 0} {
    lappend failures "$mode $corner: check_setup reports [dict get $result setup_findings] lines ([dict get $result unconstrained] unconstrained endpoints)"
  }
  foreach failure [parasitic_failures $result] {
    lappend failures "$mode $corner: $failure"
  }
  puts "flat_timing: $mode $corner parasitics missing at [dict get $result unannotated] drivers, partial at [dict get $result partial],\
    [dict get $result open_drivers] drivers drive no pin, see $flat_build/reports/$name.parasitics"
  foreach key {top_to_lane_setup top_to_lane_hold lane_to_top_setup lane_to_top_hold} {
    puts "flat_timing: $mode $corner $key worst [dict get $result ${key}_wns] ns, [dict get $result ${key}_path]"
  }
}

# Print the summary
puts ""
puts [format $row_format mode corner "setup" "TNS" "hold" "TNS" "in set" "out set" "in hold" "out hold" "uncon" "no RC"]
foreach row $rows {
  puts $row
}
puts "(slack in ns; in and out are the worst paths from the top into a lane and from a lane into the top;"
puts " no RC counts the drivers with loads whose parasitics are missing or partial)"
puts "reports: $flat_build/reports/timing_MODE_CORNER.rpt and .parasitics, logs: $flat_build/logs"
puts "flat_timing: took [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts "flat_timing: $failure"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
