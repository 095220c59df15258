# Top clock balance

# Mean clock arrival at a set of pins
proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sta::time_sta_ui [clock_pin_arrival $pin slow]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Even out the lane trunks
# The west trunks are shorter than the east ones. Each lane whose clock pin
# is early gets buffers between its gate and the lane's clock pin.
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == fit_lane" *] -filter "lib_pin_name == $lane_clock_pin"]
set latest 0.0
foreach pin $lane_pins {
  set latest [expr {max($latest, [sta::time_sta_ui [clock_pin_arrival $pin slow]])}]
}
set evened 0
foreach cell [get_cells $lane_gates] {
  set gate_clock [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  lassign [[sta::sta_to_db_inst $cell] getLocation] gate_x gate_y
  set lane_pin {}
  set cursor [get_nets -of_objects $gate_clock]
  while {$lane_pin eq ""} {
    set load [get_pins -of_objects $cursor -filter "direction == input"]
    if {[[[sta::sta_to_db_pin $load] getInst] isBlock]} {
      set lane_pin $load
      break
    }
    set cursor [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
  }
  set step 0.0
  for {set count 0} {$count < 20} {incr count} {
    set gap [expr {$latest - [sta::time_sta_ui [clock_pin_arrival $lane_pin slow]]}]
    if {$gap <= $step / 2.0} {
      break
    }
    set before [sta::time_sta_ui [clock_pin_arrival $lane_pin slow]]
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == input"] \
      -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
      -buffer_name lane_trunk_balance -net_name lane_trunk_balance_net
    estimate_parasitics -placement
    set step [expr {[sta::time_sta_ui [clock_pin_arrival $lane_pin slow]] - $before}]
    incr evened
  }
  puts [format "cts: %s at %.3f ns, %d buffers in front of its trunk" [get_full_name $lane_pin] \
    [sta::time_sta_ui [clock_pin_arrival $lane_pin slow]] $count]
}

# Balance the top's tree against the lanes
# The lanes' registers lie one lane insertion delay, the mean register
# clock arrival that the slow view states, behind the lane clock pins.
# Buffers go in after the root buffer until the top's registers meet them,
# or in front of the lane gates when the top's registers are the later
# ones.
set view [open $lane_views/fit_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {mean register clock arrival: clk ([0-9.]+) ns} $text -> lane_insertion]} {
  error "cts: no mean register clock arrival in $lane_views/fit_lane_slow.lib"
}
set lane_arrival 0.0
foreach pin $lane_pins {
  set lane_arrival [expr {$lane_arrival + [sta::time_sta_ui [clock_pin_arrival $pin slow]] / [llength $lane_pins]}]
}
set lane_registers [expr {$lane_arrival + $lane_insertion}]
set root_net [get_nets -of_objects [get_pins -of_objects [get_cells $clock_root_cell] -filter "direction == output"]]
set chain 0
set step 0.0
while {1} {
  set gap [expr {$lane_registers - [mean_clock_arrival clk slow]}]
  if {$gap <= $step / 2.0 || $chain >= 60} {
    break
  }
  set before [mean_clock_arrival clk slow]
  insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins -of_objects $root_net -filter "direction == input"] \
    -location [list [expr {$root_x / double($dbu) + 4.0}] [expr {$root_y / double($dbu) + 16.0}]] \
    -buffer_name clock_balance -net_name clock_balance_net
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival clk slow] - $before}]
  incr chain
}
set gate_pins [get_pins -of_objects [get_cells $lane_gates] -filter "lib_pin_name == CLK"]
set gate_chain 0
set step 0.0
while {1} {
  set lane_arrival 0.0
  foreach pin $lane_pins {
    set lane_arrival [expr {$lane_arrival + [sta::time_sta_ui [clock_pin_arrival $pin slow]] / [llength $lane_pins]}]
  }
  set gap [expr {[mean_clock_arrival clk slow] - $lane_arrival - $lane_insertion}]
  if {$gap <= $step / 2.0 || $gate_chain >= 60} {
    break
  }
  foreach pin $gate_pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] gate_x gate_y
    insert_buffer -buffer_cell $balance_buffer -load_pins [list $pin] \
      -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
      -buffer_name lane_gate_balance -net_name lane_gate_balance_net
  }
  estimate_parasitics -placement
  set before $lane_arrival
  set lane_arrival 0.0
  foreach pin $lane_pins {
    set lane_arrival [expr {$lane_arrival + [sta::time_sta_ui [clock_pin_arrival $pin slow]] / [llength $lane_pins]}]
  }
  set step [expr {$lane_arrival - $before}]
  incr gate_chain
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: lane clock pins at %.3f ns, lane insertion %.3f ns, lane registers at %.3f ns" \
  $lane_arrival $lane_insertion [expr {$lane_arrival + $lane_insertion}]]
puts [format "cts: %d balance buffers after the root, %d before the lane gates, top registers at %.3f ns" \
  $chain $gate_chain [mean_clock_arrival clk slow]]
