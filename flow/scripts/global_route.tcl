# Global route

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_clocked_stage 7_cts.odb
set_layers_from_block

# Protect the hardened blocks' pins with diodes
if {[info exists diode_blocks]} {
  set diodes 0
  foreach target [block_diode_targets] {
    place_diode $target block_diode_$diodes
    incr diodes
  }
  global_connect
  detailed_placement {*}$legalize_args
  check_placement
  puts "global_route: $diodes diodes at the pins of [join $diode_blocks]"
}

# Derate the layers
set_route_adjustments

# Route globally
set congestion_report $build_dir/reports/8_grt_congestion.rpt
puts "global_route: pin access"
pin_access
route_and_count_overflow $congestion_report

# Report the routes as built
estimate_parasitics -global_routing
report_corners 8_grt_routed

# Repair slew and capacitance on the routes
set repair_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
if {[info exists max_wire_length]} {
  lappend repair_args -max_wire_length $max_wire_length
}
# A level may leave this repair to the ECO on the routed database too.
if {$grt_repair_design} {
  repair_with_room {repair_design {*}$repair_args}
  global_route -start_incremental
  detailed_placement {*}$legalize_args
  global_route {*}$::global_route_flags -end_incremental -congestion_report_file $congestion_report
  puts "global_route: design repaired"
}

# Repair setup and hold on the routes
# A level may leave timing to the routed database, where repair's own
# incremental routes stopped on congestion at the top.
if {$grt_repair_timing} {
  estimate_parasitics -global_routing
  repair_with_room {repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 {*}$::setup_repair_args -verbose}
  repair_with_room {repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin -verbose}
  detailed_placement {*}$legalize_args
  check_placement -verbose
  puts "global_route: timing repaired"

  # Route globally again
  # Incremental routes skip the extra passes that remove overflow, so the
  # repaired lane is routed afresh and its overflow is counted.
  grt::clear_route_guides
  route_and_count_overflow $congestion_report
  estimate_parasitics -global_routing
  report_corners 8_grt_rerouted

  # Repair on the new routes
  # The fresh route detours some nets that the repair above never saw, so
  # repair runs once more on these routes and only the nets it changes are
  # routed again. At the top, a reset net to the east lanes was routed
  # 5 mm round the north lanes and reached 6.7 ns of slew.
  global_route -start_incremental
  repair_with_room {repair_design {*}$repair_args}
  repair_with_room {repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 {*}$::setup_repair_args -verbose}
  repair_with_room {repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin -verbose}
  detailed_placement {*}$legalize_args
  check_placement -verbose
  global_route {*}$::global_route_flags -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  report_corners 8_grt_repaired
  puts "global_route: repaired on the new routes"
}

# Repair antennas
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build_dir/reports/8_grt_antennas.rpt
puts "global_route: antennas repaired"

estimate_parasitics -global_routing
check_constraints
close_stage 8_grt
report_corners 8_grt
report_clock_arrival 8_grt
