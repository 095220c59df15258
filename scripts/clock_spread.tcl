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
set keys {parasitics without_parasitics unannotated partial spef_findings open_drivers parasitic_sample
  unclocked srams sram_pins clk_sinks clk_port clk_max clk_min clk_mean clk_skew clk_early_skew clk_latest clk_earliest
  pclk_sinks pclk_max pclk_min pclk_mean pclk_skew}
set failures {}
set notes {}
set rows {}
foreach corner {slow fast} {
  if {$corner ni $corners} {
    lappend failures "the $corner corner was not measured"
  }
}
foreach corner $corners {
  set name clock_func_$corner
  if {[dict get $status $name] ne "ok"} {
    set result "session [dict get $status $name], see $flat_build/logs/$name.log"
  }
  if {[dict get $status $name] ne "ok" || [catch {read_result $name $keys} result]} {
    lappend failures "$corner: $result"
    lappend rows [list $corner]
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
  foreach failure [parasitic_failures $result] {
    lappend failures "$corner: $failure"
  }
  lappend notes "$corner: parasitics missing at [dict get $result unannotated] drivers, partial at [dict get $result partial],\
    [dict get $result open_drivers] drivers drive no pin, see $flat_build/reports/$name.parasitics"
  set lane_means [lmap key [lsort [dict keys $result clk_mean_*]] {
    format "%s %s" [string range $key 9 end] [dict get $result $key]
  }]
  lappend rows [list $corner [dict get $result clk_sinks] [dict get $result clk_max] [dict get $result clk_min] \
    [dict get $result clk_mean] [dict get $result clk_skew] [dict get $result clk_early_skew] [join $lane_means {, }] \
    [dict get $result pclk_sinks] [dict get $result pclk_max] [dict get $result pclk_min] [dict get $result pclk_skew] \
    [expr {[dict get $result unannotated] + [dict get $result partial]}]]
}

# Print the summary
puts ""
puts "clk (rising arrivals, late; insertion delay less the port's own arrival; ns)"
puts [format "%-5s %6s %7s %7s %7s %7s %7s %6s  %s" corner sinks max min mean skew early "no RC" "register means"]
foreach row $rows {
  if {[llength $row] == 1} {
    puts [format "%-5s %s" [lindex $row 0] "no figures"]
    continue
  }
  puts [format "%-5s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %6d  %s" {*}[lrange $row 0 6] [lindex $row 12] [lindex $row 7]]
}
puts "limits: insertion delay $latency_limit ns at the slow corner, skew $skew_limit ns"
puts "(no RC counts the drivers with loads whose parasitics are missing or partial)"
puts ""
puts "pclk, for information"
puts [format "%-5s %6s %7s %7s %7s" corner sinks max min skew]
foreach row $rows {
  if {[llength $row] == 1} {
    puts [format "%-5s %s" [lindex $row 0] "no figures"]
    continue
  }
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
