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

save_routed_stage 9_route
