# Pass-through drop of the lane straps

package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "pass_through: $message"
  puts "pass_through: FAIL"
  exit 1
}

# Take a figure from the environment or a sign-off report
proc figure {name path key} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {![file exists $path]} {
    return ""
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report figures $key]} {
    stop "$path has no figure $key"
  }
  return [dict get $report figures $key]
}

set failures {}
set database [setting PASS_LANE_ODB build/fit_lane/6_final.odb]
set tech_lef [setting PASS_TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set lane_report [setting PASS_LANE_REPORT build/signoff/fit_lane/report.json]
set top_report [setting PASS_TOP_REPORT build/signoff/karlo_tfm/report.json]
set top_limits [setting PASS_TOP_LIMITS signoff/karlo_tfm.limits.toml]
set supply [setting PASS_SUPPLY_V 1.2]
set spine_share [setting PASS_SPINE_SHARE 0.5]
set strap_layer TopMetal1

# Take the powers
# An explicit figure wins over the reports. The spine's default is the
# top's own cell power, which also counts the west column and so errs high.
set lane_mw [figure PASS_LANE_MW $lane_report power_mw]
set south_mw [setting PASS_SOUTH_LANE_MW $lane_mw]
set spine_mw [setting PASS_SPINE_MW ""]
if {$spine_mw eq "" && [file exists $top_report]} {
  set spine_mw [expr {[figure "" $top_report power_mw] - [figure "" $top_report macro_power_mw]}]
  puts "pass_through: spine power taken as the top's own cells in $top_report, column included"
}
foreach {name value source} [list "lane power" $lane_mw "PASS_LANE_MW or $lane_report" \
    "south lane power" $south_mw "PASS_SOUTH_LANE_MW or $lane_report" "spine power" $spine_mw "PASS_SPINE_MW or $top_report"] {
  if {$value eq ""} {
    stop "no $name, give $source"
  }
}

# Take the limit
# The pass-through drop shares the top's limit with the top's own drop, so
# the default limit is what the top's figure leaves of it.
set limit_pct [setting PASS_LIMIT_PCT ""]
if {$limit_pct eq ""} {
  set channel [open $top_limits]
  set found [regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $channel] -> top_limit_pct]
  close $channel
  if {!$found} {
    stop "no ir_drop_pct in $top_limits"
  }
  set top_drop_pct [figure PASS_TOP_DROP_PCT $top_report ir_drop_pct]
  if {$top_drop_pct eq ""} {
    stop "no limit, because the top's own drop is unknown: give PASS_LIMIT_PCT, PASS_TOP_DROP_PCT or $top_report"
  }
  set limit_pct [expr {$top_limit_pct - $top_drop_pct}]
  puts [format "pass_through: limit %.3f%% is the top's %.2f%% less its own %.3f%%" $limit_pct $top_limit_pct $top_drop_pct]
}

# Read the sheet resistance
# The technology LEF gives it, because the database can hold a value that
# set_layer_rc changed.
set channel [open $tech_lef]
set lef [read $channel]
close $channel
if {![regexp "LAYER $strap_layer\\s.*?RESISTANCE RPERSQ (\[0-9.eE+-\]+) ;.*?END $strap_layer" $lef -> sheet]} {
  stop "no RESISTANCE RPERSQ for $strap_layer in $tech_lef"
}
puts "pass_through: $strap_layer $sheet ohm per square from $tech_lef"

# Find the straps
# Only a strap that runs the lane's whole height carries current from the
# north edge to the south edge.
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]
set reach [expr {round(1.0 * $dbu)}]
puts [format "pass_through: %s, lane %.2f x %.2f um" $database [expr {[$die dx] / double($dbu)}] $height]
set straps [dict create]
foreach net {VDD VSS} {
  set found {}
  set short 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer || [$box getDY] <= [$box getDX]} continue
      if {[$box yMin] - [$die yMin] > $reach || [$die yMax] - [$box yMax] > $reach} {
        incr short
        continue
      }
      lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box getDX] / double($dbu)}] \
        [expr {[$box getDY] / double($dbu)}]]
    }
  }
  if {![llength $found]} {
    stop "$net has no $strap_layer strap across the lane"
  }
  set found [lsort -real -index 0 $found]
  set widths [lsort -unique -real [lmap strap $found {lindex $strap 1}]]
  set pitches [dict create]
  foreach right [lrange $found 1 end] left [lrange $found 0 end-1] {
    dict incr pitches [format %.2f [expr {[lindex $right 0] - [lindex $left 0]}]]
  }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $pitches] 0]
  puts [format "pass_through: %s %d straps across the lane, %s um wide, mostly %s um apart%s" $net [llength $found] \
    [join $widths {, }] $pitch [expr {$short ? ", $short shorter ones left out" : ""}]]
  dict set straps $net $found
}

# Estimate the drop
# Treat the straps of a net as one resistor of their parallel conductance.
# The top's TopMetal2 ties them every 60 um, so they share the current evenly.
# Take the pass-through current (the south lane and this lane's share of the
# spine) from the north edge to the south edge in full as an upper bound,
# since the column's straps and the ties can only take some of it off. The
# lane's own current is drawn evenly along the straps, so it drops half as
# much as the same current through the whole length. It counts in the lane's
# own share, not against this limit. The vias from TopMetal2 are left out.
set pass_ma [expr {($south_mw + $spine_share * $spine_mw) / $supply}]
set own_ma [expr {$lane_mw / $supply}]
puts [format "pass_through: pass-through %.1f mA (south lane %.2f mW, %.2f of spine %.2f mW), lane's own %.1f mA, at %.2f V" \
  $pass_ma $south_mw $spine_share $spine_mw $own_ma $supply]
set limit_mv [expr {$limit_pct / 100.0 * $supply * 1000.0}]
puts [format "%-4s %6s %9s %9s %7s %9s %7s %10s" rail straps "R (mohm)" "pass (mV)" "(%)" "own (mV)" "(%)" "mA a strap"]
dict for {net found} $straps {
  set conductance 0.0
  foreach strap $found {
    lassign $strap left width length
    set conductance [expr {$conductance + $width / ($sheet * $length)}]
  }
  set resistance [expr {1.0 / $conductance}]
  set pass_mv [expr {$pass_ma * $resistance}]
  set own_mv [expr {$own_ma * $resistance / 2.0}]
  puts [format "%-4s %6d %9.3f %9.3f %7.3f %9.3f %7.3f %10.2f" $net [llength $found] [expr {$resistance * 1000.0}] \
    $pass_mv [expr {$pass_mv / $supply / 10.0}] $own_mv [expr {$own_mv / $supply / 10.0}] \
    [expr {$pass_ma / [llength $found]}]]
  if {$pass_mv > $limit_mv} {
    lappend failures [format "%s pass-through drop %.3f mV (%.3f%%) over %.3f mV (%.3f%%)" $net $pass_mv \
      [expr {$pass_mv / $supply / 10.0}] $limit_mv $limit_pct]
  }
}
puts [format "pass_through: limit %.3f mV (%.3f%% of %.2f V) on the pass-through drop of each rail" $limit_mv $limit_pct $supply]
foreach failure $failures {
  puts "pass_through: $failure"
}
if {[llength $failures]} {
  puts "pass_through: FAIL"
  exit 1
}
puts "pass_through: PASS"
