# Flat clock arrivals at one corner

source scripts/flat/design.tcl
set session $::env(FLAT_SESSION)
set figures $annotation

# Find the rising arrival of each clock at a pin, early and late
# Only paths that start on the clock's rising edge at its source count, and
# the times are in ns after that edge.
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# Time the design once
sta::worst_slack_cmd max

# Collect register and SRAM clock pins
# all_registers gives the flops and the SRAMs, whose clock pins are kept
# apart. Clock gates are not sinks and are not listed.
set sinks [dict create clk {} pclk {}]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *]
set sram_pins 0
set unclocked {}
foreach pin [sta::all_registers -clock_pins -edge_triggered] {
  set cell [[$pin instance] cell]
  set kind [expr {[string match RM_IHPSG13* [$cell name]] ? "sram" : "register"}]
  if {$kind eq "sram"} {
    incr sram_pins
  }
  set name [get_full_name $pin]
  set owner top
  regexp {^(u_lane\d+)/} $name -> owner
  set arrivals [rising_arrival $pin]
  if {![dict size $arrivals]} {
    lappend unclocked $name
    continue
  }
  dict for {clock times} $arrivals {
    if {![dict exists $sinks $clock]} {
      dict set sinks $clock {}
    }
    dict lappend sinks $clock [list $name $kind $owner [dict get $times min] [dict get $times max]]
  }
}
puts "flat: [llength [sta::all_registers -clock_pins -edge_triggered]] clock pins, $sram_pins on [llength $sram_cells] SRAMs, [llength $unclocked] without a clock"
dict set figures unclocked [llength $unclocked]
dict set figures srams [llength $sram_cells]
dict set figures sram_pins $sram_pins
foreach name [lrange $unclocked 0 9] {
  puts "flat: no clock reaches $name"
}

# Measure the arrival at the clock ports
# The driving cell of the port gives the clock a delay before it enters the
# block, which is taken off every insertion delay.
foreach clock {clk pclk} {
  set port_times [rising_arrival [sta::get_port_pin [get_ports $clock]]]
  if {![dict exists $port_times $clock max]} {
    error "flat: no arrival of $clock at its port"
  }
  dict set figures ${clock}_port [format %.3f [dict get $port_times $clock max]]
}

# Summarize each clock
# Insertion delay is the late rising arrival less the port's own. Skew is
# the spread of late rising arrivals over every sink, SRAMs included.
set report [open $reports/$session.rpt w]
puts $report "Flat clock arrivals, mode $mode, corner $corner, parasitics [expr {$parasitics ? "read" : "NONE"}]"
puts $report "parasitics missing at [llength $missing] drivers, partial at [dict size $partial], see $parasitics_report"
dict for {clock entries} $sinks {
  if {![llength $entries]} {
    error "flat: $clock reaches no register"
  }
  set port [dict get $figures ${clock}_port]
  set late [lsort -real -index 4 $entries]
  set latest [lindex $late end]
  set earliest [lindex $late 0]
  set early_values [lmap entry $entries {lindex $entry 3}]
  set sum 0.0
  set register_sum 0.0
  set registers 0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 4]}]
    if {[lindex $entry 1] eq "register"} {
      set register_sum [expr {$register_sum + [lindex $entry 4]}]
      incr registers
    }
  }
  set register_mean [expr {$registers ? $register_sum / $registers : 0.0}]
  dict set figures ${clock}_sinks [llength $entries]
  dict set figures ${clock}_max [format %.3f [expr {[lindex $latest 4] - $port}]]
  dict set figures ${clock}_min [format %.3f [expr {[lindex $earliest 4] - $port}]]
  dict set figures ${clock}_mean [format %.3f [expr {$sum / [llength $entries] - $port}]]
  dict set figures ${clock}_skew [format %.3f [expr {[lindex $latest 4] - [lindex $earliest 4]}]]
  dict set figures ${clock}_early_skew [format %.3f [expr {[tcl::mathfunc::max {*}$early_values] - [tcl::mathfunc::min {*}$early_values]}]]
  dict set figures ${clock}_latest [lindex $latest 0]
  dict set figures ${clock}_earliest [lindex $earliest 0]
  puts [format "flat: %s %d sinks, insertion max %.3f min %.3f mean %.3f ns, skew %.3f ns (early %.3f ns), port %.3f ns" \
    $clock [llength $entries] [dict get $figures ${clock}_max] [dict get $figures ${clock}_min] \
    [dict get $figures ${clock}_mean] [dict get $figures ${clock}_skew] [dict get $figures ${clock}_early_skew] $port]
  puts $report [format "\n%s: %d sinks, port arrival %.3f ns, insertion delay less the port's" $clock [llength $entries] $port]

  # List the extreme pins
  puts $report "latest sinks (late arrival, ns)"
  foreach entry [lreverse [lrange $late end-9 end]] {
    puts $report [format "  %7.3f  %-8s %s" [expr {[lindex $entry 4] - $port}] [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "earliest sinks (late arrival, ns)"
  foreach entry [lrange $late 0 9] {
    puts $report [format "  %7.3f  %-8s %s" [expr {[lindex $entry 4] - $port}] [lindex $entry 1] [lindex $entry 0]]
  }
  foreach entry [lreverse [lrange $late end-2 end]] {
    puts [format "flat: %s latest %.3f ns %s" $clock [expr {[lindex $entry 4] - $port}] [lindex $entry 0]]
  }
  foreach entry [lrange $late 0 2] {
    puts [format "flat: %s earliest %.3f ns %s" $clock [expr {[lindex $entry 4] - $port}] [lindex $entry 0]]
  }

  # Average by level
  set owners [dict create]
  foreach entry $entries {
    if {[lindex $entry 1] ne "register"} continue
    dict lappend owners [lindex $entry 2] [lindex $entry 4]
  }
  puts $report "register means (ns)"
  foreach owner [lsort [dict keys $owners]] {
    set values [dict get $owners $owner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $port}]
    dict set figures ${clock}_mean_$owner [format %.3f $mean]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts $report [format "  %-8s %6d registers, mean %.3f, spread %.3f" $owner [llength $values] $mean $spread]
    puts [format "flat: %s %s mean %.3f ns over %d registers, spread %.3f ns" $clock $owner $mean [llength $values] $spread]
  }

  # Place the SRAMs against the register mean
  set offsets {}
  foreach entry $entries {
    if {[lindex $entry 1] ne "sram"} continue
    set offset [expr {[lindex $entry 4] - $register_mean}]
    lappend offsets $offset
    puts $report [format "  SRAM %+.3f ns from the register mean, %s" $offset [lindex $entry 0]]
    puts [format "flat: %s SRAM %+.3f ns from the register mean, %s" $clock $offset [lindex $entry 0]]
  }
  if {[llength $offsets]} {
    dict set figures ${clock}_sram_earliest [format %.3f [tcl::mathfunc::min {*}$offsets]]
    dict set figures ${clock}_sram_latest [format %.3f [tcl::mathfunc::max {*}$offsets]]
  }
}
close $report

# Write the figures
write_figures $figures
puts "flat: wrote $reports/$session.rpt"
