# Flat clock insertion delay and skew

source scripts/flat/sessions.tcl
set corners [setting FLAT_CORNERS {slow fast}]
set latency_limit [setting CLOCK_LATENCY_LIMIT 5.1]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.8]
set sram_early_limit [setting CLOCK_SRAM_EARLY 0.4]
set started [clock seconds]

# Prepare the netlists and parasitics
if {[catch {prepare_inputs} prepared]} {
  puts $prepared
  puts "clock_spread: FAIL"
  exit 1
}

# Measure the functional clocks at each corner
set pairs [lmap corner $corners {list func $corner}]
set status [run_sessions scripts/flat/clock_session.tcl clock $pairs $prepared]

# Judge the core clock
# Insertion delay is judged at the slow corner, where it is longest, and
# skew at every corner measured.
set keys {parasitics unannotated unclocked srams sram_pins clk_sinks clk_port clk_max clk_min clk_mean clk_skew clk_early_skew
  clk_latest clk_earliest pclk_sinks pclk_max pclk_min pclk_mean pclk_skew}
set failures {}
set notes {}
set rows {}
if {"slow" ni $corners} {
  lappend failures "the slow corner was not measured, so insertion delay is not judged"
}
foreach corner $corners {
  set name clock_func_$corner
  if {[dict get $status $name] ne "ok"} {
    set result "session [dict get $status $name], see $flat_build/logs/$name.log"
  }
  if {[dict get $status $name] ne "ok" || [catch {read_result $name $keys} result]} {
    lappend failures "$corner: $result"
    continue
  }
  if {[dict get $result unclocked] > 0} {
    lappend failures "$corner: [dict get $result unclocked] register clock pins see no clock"
  }
  if {[dict get $result sram_pins] != [dict get $result srams]} {
    lappend failures "$corner: [dict get $result sram_pins] SRAM clock pins found on [dict get $result srams] SRAMs"
  }
  if {$corner eq "slow" && [dict get $result clk_max] > $latency_limit} {
    lappend failures "slow: insertion delay [dict get $result clk_max] ns over $latency_limit ns at [dict get $result clk_latest]"
  }
  if {[dict get $result clk_skew] > $skew_limit} {
    lappend failures "$corner: skew [dict get $result clk_skew] ns over $skew_limit ns, [dict get $result clk_earliest] to [dict get $result clk_latest]"
  }
  if {[dict exists $result clk_sram_earliest]} {
    set early [dict get $result clk_sram_earliest]
    set late [dict get $result clk_sram_latest]
    if {$early < -$sram_early_limit || $late > 0} {
      lappend notes "$corner: SRAM clock pins lie $early to $late ns from the register mean, outside 0 to -$sram_early_limit ns"
    }
  }
  if {![dict get $result parasitics]} {
    lappend notes "$corner: measured WITHOUT parasitics of at least one level, so these are no sign-off figures"
  } else {
    lappend notes "$corner: [dict get $result unannotated] drivers without parasitics"
  }
  set lane_means [lmap key [lsort [dict keys $result clk_mean_*]] {
    format "%s %s" [string range $key 9 end] [dict get $result $key]
  }]
  lappend rows [list $corner [dict get $result clk_sinks] [dict get $result clk_max] [dict get $result clk_min] \
    [dict get $result clk_mean] [dict get $result clk_skew] [dict get $result clk_early_skew] [join $lane_means {, }] \
    [dict get $result pclk_sinks] [dict get $result pclk_max] [dict get $result pclk_min] [dict get $result pclk_skew]]
}

# Print the summary
puts ""
puts "clk (rising arrivals, late; insertion delay less the port's own arrival; ns)"
puts [format "%-5s %6s %7s %7s %7s %7s %7s  %s" corner sinks max min mean skew early "register means"]
foreach row $rows {
  puts [format "%-5s %6d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" {*}[lrange $row 0 7]]
}
puts "limits: insertion delay $latency_limit ns at the slow corner, skew $skew_limit ns"
puts ""
puts "pclk, for information"
puts [format "%-5s %6s %7s %7s %7s" corner sinks max min skew]
foreach row $rows {
  puts [format "%-5s %6d %7.3f %7.3f %7.3f" [lindex $row 0] {*}[lrange $row 8 11]]
}
puts "reports: $flat_build/reports/clock_func_CORNER.rpt, logs: $flat_build/logs"
puts "clock_spread: took [expr {[clock seconds] - $started}] s"
foreach note $notes {
  puts "clock_spread: NOTE $note"
}
foreach failure $failures {
  puts "clock_spread: $failure"
}
if {[llength $failures]} {
  puts "clock_spread: FAIL"
  exit 1
}
puts "clock_spread: PASS"
