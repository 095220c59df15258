# Placement

source flow/scripts/common.tcl
source flow/scripts/scan_stitch.tcl
open_stage 5_pdn.odb

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers
set tech [ord::get_db_tech]
lassign [split $routing_layers -] lowest highest
$block setMinRoutingLayer [[$tech findLayer $lowest] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $highest] getRoutingLevel]

# Place globally
puts "place: global placement"
global_placement -density $place_density -timing_driven -routability_driven

# Stitch scan chains by location
stitch_scan_chains

# Give every tied pin its own tie cell
# A single tie cell drives all mask pins of an SRAM, which breaks the slew
# limit by tens of nanoseconds.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
puts "place: design repaired"

# Place in detail
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legal"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
puts "place: setup repaired"

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints
close_stage 6_place
