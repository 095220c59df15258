# Shared stage setup

set level $::env(FLOW_LEVEL)
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$level"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
source flow/$level/stages.tcl

# Read the stage settings of another grade over the level's
if {[info exists ::env(FLOW_GRADE_STAGES)]} {
  source $::env(FLOW_GRADE_STAGES)
}
source flow/scripts/parasitics.tcl
set_thread_count $::env(FLOW_THREADS)

# Read the timing views of both corners
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Stop on a gap in the constraints
# A level that sets strict_constraints stops here, and any other level only
# reports the gap.
proc constraint_gap {message} {
  if {[info exists ::strict_constraints] && $::strict_constraints} {
    error "flow: $message"
  }
  puts "flow: WARNING $message"
}

# Read the flow constraints
# A warning while reading, such as a pattern that matches no port, means
# that the timing is not the one intended.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::flow_sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $messages]} {
    constraint_gap "$::flow_sdc reads with warnings"
  }
}

# Check for unconstrained endpoints and other gaps
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    constraint_gap "check_setup finds gaps in the constraints"
  } else {
    puts "flow: constraints cover every endpoint"
  }
}

# Open the previous stage
proc open_stage {database} {
  read_libraries
  read_db $::build_dir/$database
  read_constraints
  set_parasitic_estimates $::platform_dir $::tech_lef {slow fast}
  puts "flow: read $::build_dir/$database"
}

# Count cells and area
proc cell_summary {} {
  set counts [dict create cells 0 buffers 0 flops 0 scan_flops 0 clock_gates 0 macros 0]
  set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
      dict incr counts buffers
      dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    } elseif {[string match sg13g2_sdf* $name]} {
      dict incr counts scan_flops
      dict incr counts flops
    } elseif {[string match sg13g2_df* $name]} {
      dict incr counts flops
    } elseif {[string match sg13g2_*lgcp* $name]} {
      dict incr counts clock_gates
    }
  }
  return [list $counts $areas]
}

# Report area and slow-corner timing of a stage
proc report_stage {stage} {
  set report $::build_dir/reports/$stage.rpt
  lassign [cell_summary] counts areas
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set lines {}
  lappend lines "stage $stage"
  lappend lines [format "cells %d (%d without buffers), buffers %d, flops %d, scan flops %d, clock gates %d, macros %d" \
    [dict get $counts cells] [expr {[dict get $counts cells] - [dict get $counts buffers]}] \
    [dict get $counts buffers] [dict get $counts flops] [dict get $counts scan_flops] \
    [dict get $counts clock_gates] [dict get $counts macros]]
  lappend lines [format "cell area %.0f um2 (%.0f without buffers), macro area %.0f um2" \
    [dict get $areas cells] [expr {[dict get $areas cells] - [dict get $areas buffers]}] [dict get $areas macros]]
  if {$core_area > 0} {
    set die [$block getDieArea]
    lappend lines [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
      [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}] [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}] \
      [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
  }
  lappend lines [format "slow corner setup WNS %.3f ns, TNS %.3f ns" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
  set channel [open $report w]
  foreach line $lines {
    puts "flow: $line"
    puts $channel $line
  }
  close $channel
  report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -format end >> $report
  report_checks -corner slow -path_delay max -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report
}

# Save the stage
proc close_stage {stage} {
  report_stage $stage
  write_db $::build_dir/$stage.odb
  puts "flow: wrote $::build_dir/$stage.odb"
}
