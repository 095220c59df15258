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

# Hold the block clock cells beside their blocks
# Each of these cells drives the clock pin of a hardened block, and the
# clock tree stage ends a trunk at it. It is held beside that pin, on the
# core side, through global placement, which draws its enable logic after
# it.
set held_cells {}
if {[info exists block_clock_cells]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach cell [get_cells $block_clock_cells] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set block_pin {}
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[[[sta::sta_to_db_pin $load] getInst] isBlock]} {
        set block_pin [sta::sta_to_db_pin $load]
      }
    }
    if {$block_pin eq ""} {
      error "place: [get_full_name $cell] drives no block clock pin"
    }
    set pin_box [$block_pin getBBox]
    set block_box [[$block_pin getInst] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set offset [expr {round($block_clock_cell_offset * $dbu)}]
    if {[$pin_box yMin] - [$block_box yMin] < [$block_box yMax] - [$pin_box yMax]} {
      set cell_y [expr {[$block_box yMin] - $offset}]
    } else {
      set cell_y [expr {[$block_box yMax] + $offset}]
    }
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation $pin_x $cell_y
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
  puts "place: [llength $held_cells] cells held beside their block clock pins"
}

# Place globally
puts "place: global placement"
global_placement -density $place_density -timing_driven -routability_driven
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# Stitch scan chains by location
stitch_scan_chains

# Give every tied pin its own tie cell
# A single tie cell drives all mask pins of an SRAM, which breaks the slew
# limit by tens of nanoseconds.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]

# Buffer ports and repair slew, capacitance and fanout
# A level that sets max_wire_length gets repeaters on every longer wire, so
# that a long net keeps its delay whatever route it takes.
set repair_args {}
if {[info exists max_wire_length]} {
  set repair_args [list -max_wire_length $max_wire_length]
}
estimate_parasitics -placement
buffer_ports
repair_design {*}$repair_args

# Buffer SRAM inputs next to their pins
# A shared SRAM input driven from far away reached 0.69 ns of slew after
# detailed routing, over the SRAM view's 0.595 ns, although placement had
# repaired it. Each input whose driver lies farther than sram_input_reach
# gets its own buffer under the pin.
set sram_buffers 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] \
    -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [$box yMin]
  set reach [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / 1000.0}]
  if {$reach <= $sram_input_reach} {
    continue
  }
  set name sram_input_buffer_$sram_buffers
  insert_buffer -buffer_cell $sram_input_buffer -load_pins [list $pin] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0 - 2.0}]] \
    -buffer_name $name -net_name ${name}_net
  incr sram_buffers
}
puts "place: $sram_buffers SRAM inputs buffered at their pins"

estimate_parasitics -placement
repair_design {*}$repair_args
puts "place: design repaired"

# Place in detail
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legal"

# Repair setup at the slow corner
# A level that sets place_repair_moves uses only those of repair_timing's
# moves.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}[expr {[info exists place_repair_moves] ? [list -sequence $place_repair_moves] : {}}]
detailed_placement
check_placement
puts "place: setup repaired"

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints
close_stage 6_place
