# Detailed route

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_clocked_stage 8_grt.odb
lassign [set_layers_from_block] lowest highest
if {![grt::have_routes]} {
  error "flow: 8_grt.odb holds no global routes"
}

# Route in detail
set drc_report $build_dir/reports/9_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $route_end_iteration \
  -verbose 1]
puts "detail_route: routing $lowest to $highest"
detailed_route {*}$route_args
puts "detail_route: routed"

# Repair antennas and route again
# Each round reruns the first passes of the router, so the rounds are few.
set round 0
while {[check_antennas] && $round < $route_antenna_rounds} {
  incr round
  puts "detail_route: antenna round $round"
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/9_route_antennas.rpt

# Count the router's markers
set markers [drt::detailed_route_num_drvs]
puts "flow: $markers routing violations after detailed route"

# Count open nets
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "flow: $open_nets signal nets without wires"

# Save before extraction
# extract_parasitics drops the router's patches, so the database is written
# first.
write_db $build_dir/9_route.odb
puts "flow: wrote $build_dir/9_route.odb"

# Report timing from extracted parasitics
extract_and_annotate $build_dir/9_route.spef
report_stage 9_route
report_corners 9_route
report_clock_arrival 9_route
