# Top clock plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Points along a path
# Returns count points spread evenly over the length of a path of corners
# {x y}, the first at its start and the last at its end.
proc points_along {corners count} {
  set lengths {}
  set total 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$count > 1 ? $total * $index / ($count - 1) : 0.0}]
    set segment 0
    while {$segment < [llength $lengths] - 1 && $distance > [lindex $lengths $segment]} {
      set distance [expr {$distance - [lindex $lengths $segment]}]
      incr segment
    }
    lassign [lindex $corners $segment] x0 y0
    lassign [lindex $corners [expr {$segment + 1}]] x1 y1
    set fraction [expr {[lindex $lengths $segment] > 0 ? min(1.0, $distance / [lindex $lengths $segment]) : 0.0}]
    lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return [list $total $points]
}

# Buffer a trunk
# Buffers go in from the load back to the source, one at each point, so the
# first point's buffer takes the source net. Returns the trunk's nets from
# the source on.
proc build_trunk {loads points name} {
  set nets {}
  foreach point [lreverse $points] {
    insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads -location $point \
      -buffer_name $name -net_name ${name}_net
    set net [get_nets -of_objects [lindex $loads 0]]
    set nets [linsert $nets 0 [get_full_name $net]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set loads [get_pins -of_objects $driver -filter "direction == input"]
  }
  return $nets
}

# Find the clock root and the lane gates
# Placement held each lane gate beside its lane's clock pin, so a lane
# trunk carries the free clock from the port to the gate, and the gate's
# enable from the lane's own registers has a short way to go.
set port_box [[$block findBTerm $clock_port] getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$port_box xMin], [$core xMin]) + round([lindex $clock_root_offset 0] * $dbu)}]
set root_y [expr {max([$port_box yMax], [$core yMin]) + round([lindex $clock_root_offset 1] * $dbu)}]
set gate_pins {}
foreach cell [get_cells $lane_gates] {
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] gate_x gate_y

  # Move the enable logic along
  # Repair skips the gating check, so the gate's enable is driven from
  # beside the gate and the long wires are its inputs, which repair_design
  # buffers.
  set enable_driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]] \
    -filter "direction == output"]
  if {[llength [get_pins -of_objects [get_nets -of_objects $enable_driver] -filter "direction == input"]] == 1} {
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $enable_driver]]
    $driver_inst setLocation $gate_x [expr {$gate_y + round(4.0 * $dbu)}]
    $driver_inst setPlacementStatus PLACED
  }
  lappend gate_pins [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
}

# Buffer the rest of the root
set root_loads {}
foreach pin [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"] {
  if {[get_full_name $pin] ni $gate_pins} {
    lappend root_loads $pin
  }
}
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
insert_buffer -buffer_cell $clock_root_buffer -load_pins $root_loads -location $root_location \
  -buffer_name clock_root -net_name clock_root_net
set root_driver [get_pins -of_objects [get_nets -of_objects [lindex $root_loads 0]] -filter "direction == output"]
set clock_root_cell [get_full_name [get_cells -of_objects $root_driver]]

# Find the hub of the top's sinks
# The top's local tree starts at the median location of its sinks, which
# lie mostly where the column meets the spine.
set xs {}
set ys {}
foreach pin $root_loads {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set middle [expr {[llength $xs] / 2}]
set hub [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]

# Run the top's trunk to the hub
# The trunk climbs the column at trunk_column_x and turns east to the hub.
# Its last buffer drives the top's local tree.
lassign $root_location start_x start_y
set corners [list [list [expr {$start_x + 4.0}] [expr {$start_y + 16.0}]] [list $trunk_column_x [expr {$start_y + 16.0}]] \
  [list $trunk_column_x [lindex $hub 1]] $hub]
lassign [points_along $corners 2] length ignored
set count [expr {int(ceil($length / $trunk_spacing))}]
lassign [points_along $corners [expr {$count + 1}]] length points
set top_trunk [build_trunk $root_loads [lrange $points 1 end] clock_trunk]
set hub_net [lindex $top_trunk end]
set trunk_nets [lrange $top_trunk 0 end-1]
puts [format "cts: top trunk of %.0f um with %d buffers to the hub at (%.1f, %.1f)" $length $count {*}$hub]

# Run a trunk to each lane gate
# Every lane trunk gets the same number of buffers, set by the longest, so
# the lane gates see the same stages. A trunk climbs the column beside the
# top's trunk and runs along the edge of the spine next to its lane, clear
# of the cosine SRAM in the middle, to the gate. A buffer after the gate
# drives the lane's clock pin, as the lane's constraints assume.
set lane_routes {}
set lane_names {}
set slot 0
foreach cell [get_cells $lane_gates] {
  set gate_clock [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  set lane_pin [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == input"]
  set lane [[sta::sta_to_db_pin $lane_pin] getInst]
  set pin_box [[sta::sta_to_db_pin $lane_pin] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set lane_box [$lane getBBox]
  set north [expr {[$lane_box yMin] > [$core yMin] + round(10.0 * $dbu)}]
  set run_y [expr {$north ? $pin_y - $trunk_lane_offset : $pin_y + $trunk_lane_offset}]
  lassign [[sta::sta_to_db_inst $cell] getLocation] gate_x gate_y
  set gate_x [expr {$gate_x / double($dbu)}]
  set gate_y [expr {$gate_y / double($dbu)}]
  set first_y [expr {$start_y + 8.0}]
  set corners [list [list [expr {$start_x + 12.0 + 8.0 * $slot}] $first_y] [list $trunk_column_x $first_y] \
    [list $trunk_column_x $run_y] [list $gate_x $run_y]]
  dict set lane_routes [get_full_name $cell] $corners
  dict set lane_names [get_full_name $cell] [$lane getName]
  insert_buffer -buffer_cell $balance_buffer -load_pins [list $lane_pin] -location [list $gate_x $gate_y] \
    -buffer_name lane_clock_driver -net_name lane_clock_driver_net
  incr slot
}
set longest 0.0
dict for {cell corners} $lane_routes {
  set longest [expr {max($longest, [lindex [points_along $corners 2] 0])}]
}
set lane_stages [expr {int(ceil($longest / $trunk_spacing)) + 1}]
dict for {cell corners} $lane_routes {
  lassign [points_along $corners $lane_stages] length points
  set gate_clock [get_pins -of_objects [get_cells $cell] -filter "lib_pin_name == CLK"]
  set name [dict get $lane_names $cell]
  lappend trunk_nets {*}[build_trunk [list $gate_clock] $points ${name}_trunk]
  puts [format "cts: %s trunk of %.0f um with %d buffers to its gate" $name $length $lane_stages]
}

# Widen and space the trunks on the top metals
# Doubled on every layer, the trunks took three tracks where they pass the
# cosine SRAM on Metal5 and overflowed there.
create_ndr -name clock_trunk -width {TopMetal1:TopMetal2 *2} -spacing {TopMetal1:TopMetal2 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "cts: [llength $trunk_nets] trunk nets at twice the width and spacing"

# Buffer the gate enables and the nets that the trunks moved
estimate_parasitics -placement
repair_design
detailed_placement

# List the nets for local trees
# The tree builder builds only below the hub, the top's clock gates and the
# other clock ports, and leaves the trunks as they are.
set clock_tree_nets [list $hub_net]
set lane_gate_names [lmap cell [get_cells $lane_gates] {get_full_name $cell}]
foreach cell [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] {
  if {[get_full_name $cell] in $lane_gate_names} {
    continue
  }
  lappend clock_tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $clock_port} {
      lappend clock_tree_nets [get_full_name [get_nets [get_full_name $source]]]
    }
  }
}
puts "cts: [llength $gate_pins] lane gates beside the lane clock pins, [llength $root_loads] sinks below $clock_root_cell"
