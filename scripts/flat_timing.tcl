# Flat timing across the hierarchy

source scripts/flat/sessions.tcl
set modes [setting FLAT_MODES {func mbist shift}]
set corners [setting FLAT_CORNERS {slow fast}]
set started [clock seconds]

# Prepare the netlists and parasitics
if {[catch {prepare_inputs} prepared]} {
  puts $prepared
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
set keys {parasitics unannotated setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations unconstrained
  setup_findings setup_by_level hold_by_level top_to_lane_setup_wns top_to_lane_hold_wns lane_to_top_setup_wns lane_to_top_hold_wns
  top_to_lane_setup_path top_to_lane_hold_path lane_to_top_setup_path lane_to_top_hold_path}
set failures {}
set without_parasitics 0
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
  lappend rows [format "%-6s %-5s %8s %10s %8s %10s %8s %8s %8s %8s %5s" $mode $corner \
    [dict get $result setup_wns] [dict get $result setup_tns] [dict get $result hold_wns] [dict get $result hold_tns] \
    [dict get $result top_to_lane_setup_wns] [dict get $result lane_to_top_setup_wns] \
    [dict get $result top_to_lane_hold_wns] [dict get $result lane_to_top_hold_wns] [dict get $result unconstrained]]
  foreach check {setup hold} {
    if {[dict get $result ${check}_wns] < 0} {
      lappend failures "$mode $corner: $check WNS [dict get $result ${check}_wns] ns, [dict get $result ${check}_violations] endpoints, by level [dict get $result ${check}_by_level]"
    }
  }
  if {[dict get $result setup_findings] > 0} {
    lappend failures "$mode $corner: check_setup reports [dict get $result setup_findings] lines ([dict get $result unconstrained] unconstrained endpoints)"
  }
  if {![dict get $result parasitics]} {
    set without_parasitics 1
  }
  puts "flat_timing: $mode $corner [dict get $result unannotated] drivers without parasitics"
  foreach key {top_to_lane_setup top_to_lane_hold lane_to_top_setup lane_to_top_hold} {
    puts "flat_timing: $mode $corner $key worst [dict get $result ${key}_wns] ns, [dict get $result ${key}_path]"
  }
}

# Print the summary
puts ""
puts [format "%-6s %-5s %8s %10s %8s %10s %8s %8s %8s %8s %5s" mode corner "setup" "TNS" "hold" "TNS" \
  "in set" "out set" "in hold" "out hold" "uncon"]
foreach row $rows {
  puts $row
}
puts "(slack in ns; in and out are the worst paths from the top into a lane and from a lane into the top)"
puts "reports: $flat_build/reports/timing_MODE_CORNER.rpt, logs: $flat_build/logs"
if {$without_parasitics} {
  puts "flat_timing: NOTE timed WITHOUT parasitics of at least one level, so these are no sign-off figures"
}
puts "flat_timing: took [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts "flat_timing: $failure"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
