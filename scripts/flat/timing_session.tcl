# Flat timing of one mode and corner

source scripts/flat/design.tcl
set session $::env(FLAT_SESSION)
set report $reports/$session.rpt
set figures $annotation

# Check the constraints
# Every finding of check_setup is listed, and any of them fails the run,
# because a path that the flat design leaves untimed would otherwise pass.
set text [captured { check_setup -verbose }]
set findings [lsearch -all -inline -not [split [string trim $text] \n] {}]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained
dict set figures unconstrained $unconstrained
dict set figures setup_findings [llength $findings]
foreach line [lrange $findings 0 19] {
  puts "flat: check_setup: $line"
}

# Note the port reference
# The port budgets count from the mean arrival over every register of the
# flat design, the lanes' and the SRAMs' included, where the top's own
# sign-off counts only the top's registers.
foreach clock {clk pclk} {
  dict set figures ${clock}_mean_arrival [format %.3f [mean_clock_arrival $clock]]
}
puts "flat: port budgets count from a mean clock arrival of [dict get $figures clk_mean_arrival] ns (clk) and [dict get $figures pclk_mean_arrival] ns (pclk)"

# Measure slack
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {$worst > 1e20} {
    error "flat: no $check path in $mode at the $corner corner"
  }
  dict set figures ${check}_wns [format %.3f $worst]
  dict set figures ${check}_tns [format %.3f [total_negative_slack -$side]]
  dict set figures ${check}_violations [sta::endpoint_violation_count $side]
}
puts [format "flat: setup WNS %s ns, TNS %s ns, %d endpoints; hold WNS %s ns, TNS %s ns, %d endpoints" \
  [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_violations] \
  [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_violations]]

# Sort failing endpoints by level
# A miss inside a lane that the lane's own run does not show comes from the
# flat clock or the lane's surroundings, so each level's count and worst
# slack are kept apart. At most 20,000 endpoints a check are sorted.
foreach {side check} {max setup min hold} {
  set levels [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    set owner top
    regexp {^(u_lane\d+)/} [get_full_name [get_property $end endpoint]] -> owner
    dict incr levels $owner
    if {![dict exists $levels $owner,worst] || $slack < [dict get $levels $owner,worst]} {
      dict set levels $owner,worst $slack
    }
  }
  set parts {}
  foreach owner [lsort [list top {*}$lane_names]] {
    if {[dict exists $levels $owner]} {
      lappend parts [format "%s %d (%.3f)" $owner [dict get $levels $owner] [dict get $levels $owner,worst]]
    }
  }
  dict set figures ${check}_by_level [expr {[llength $parts] ? [join $parts {, }] : "none"}]
  puts "flat: $check misses by level: [dict get $figures ${check}_by_level]"
}

# Collect the lane boundary pins
# The lane clock pins carry no data and stay out.
set into_lanes {}
set out_of_lanes {}
foreach lane $lane_names {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend into_lanes $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend out_of_lanes $pin
    }
  }
}
puts "flat: [llength $into_lanes] lane inputs and [llength $out_of_lanes] lane outputs"

# Report the worst paths across the lane boundary
set channel [open $report w]
puts $channel "Flat timing, mode $mode, corner $corner"
puts $channel "parasitics: [expr {$parasitics ? "read" : "NONE"}], missing at [llength $missing] drivers, partial at [dict size $partial], see $parasitics_report"
foreach {direction pins} [list top_to_lane $into_lanes lane_to_top $out_of_lanes] {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "flat: no $check path from $direction in $mode at the $corner corner"
    }
    set worst [lindex $ends 0]
    set slack [format %.3f [get_property $worst slack]]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    dict set figures ${direction}_${check}_wns $slack
    dict set figures ${direction}_${check}_path "$from -> $to"
    puts "flat: $direction $check worst $slack ns, $from -> $to"
    puts $channel "\n$direction $check, worst 10 endpoints"
    close $channel
    report_checks -through $pins -path_delay $side -group_path_count 10 -sort_by_slack -format end >> $report
    report_checks -through $pins -path_delay $side -fields {fanout cap slew} -digits 3 >> $report
    set channel [open $report a]
  }
}

# Report the worst paths of the whole design
puts $channel "\nwhole design, worst 10 endpoints of each group"
close $channel
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format end >> $report
  report_checks -path_delay $side -fields {fanout cap slew} -digits 3 >> $report
}
if {[llength $findings]} {
  set channel [open $report a]
  puts $channel "\ncheck_setup findings\n$text"
  close $channel
}

# Write the figures
write_figures $figures
puts "flat: wrote $report"
