# Detailed route

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_clocked_stage 8_grt.odb
lassign [set_layers_from_block] lowest highest
if {![grt::have_routes]} {
  error "flow: 8_grt.odb holds no global routes"
}

# Route in detail
puts "detail_route: routing $lowest to $highest"
set markers [route_in_detail 9_route]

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

save_routed_stage 9_route
