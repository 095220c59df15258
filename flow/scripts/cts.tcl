# Clock tree

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_stage 6_place.odb
set_dont_use $dont_use_cells
set_layers_from_block

# Split a set of sinks by location
# Each item is {x y pin}. Halves are cut across the longer side until no
# group holds more than limit items.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

# Build the tree
# A level with its own clock plan builds its trunks and taps in
# clock_plan_script, which names the nets that get local trees in
# clock_tree_nets.
if {[info exists clock_plan_script]} {
  source $clock_plan_script
  puts "cts: local trees below [llength $clock_tree_nets] nets"
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets \
    -clk_nets $clock_tree_nets
} else {
  puts "cts: clock tree from [get_full_name [get_ports clk]]"
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets
}
puts "cts: tree built"

# Buffer the long clock wires
# The tree builder leaves a trunk with one sink, such as a lane's, in
# segments of about a millimetre, which routed at over 4 ns of slew.
if {[info exists clock_wire_max]} {
  repair_clock_nets -max_wire_length $clock_wire_max
}

# Split wide clock nets
# The tree builder leaves some nets with up to 32 sinks despite the cluster
# size, which breaks the fanout limit and the clock slew. Each such net's
# sinks are split by location into groups of at most cts_cluster_size, and
# every group gets a buffer, so all sinks of the net keep the same depth.
if {[info exists clock_fanout_buffer]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  for {set round 0} {$round < 3} {incr round} {
    set nets [list [get_nets clk]]
    set seen [dict create [get_full_name [lindex $nets 0]] 1]
    set wide {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] > $cts_cluster_size} {
        lappend wide $net
      }
      foreach load $loads {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
          continue
        }
        if {[string match *lgcp* $master] && [get_property $load lib_pin_name] ne "CLK"} {
          continue
        }
        set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$next in {"" NULL}} {
          continue
        }
        if {![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend nets $next
        }
      }
    }
    if {![llength $wide]} {
      break
    }
    foreach net $wide {
      set items {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        if {!$found} {
          lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        }
        lappend items [list $x $y $load]
      }
      foreach group [split_by_location $items $cts_cluster_size] {
        set x 0.0
        set y 0.0
        set pins {}
        foreach item $group {
          set x [expr {$x + [lindex $item 0] / double([llength $group])}]
          set y [expr {$y + [lindex $item 1] / double([llength $group])}]
          lappend pins [lindex $item 2]
        }
        insert_buffer -buffer_cell $clock_fanout_buffer -load_pins $pins \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name clock_fanout -net_name clock_fanout_net
        incr split
      }
    }
  }
  puts "cts: $split buffers split wide clock nets"
}

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement
puts "cts: clock buffers legal"

# Time ports from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 7_cts_tree
report_clock_arrival 7_cts_tree

# Even out the subtrees
# The tree builder balances the clock gates' input pins against the
# ungated registers, so every gated subtree adds its own depth, and the
# top's registers spread over 2.4 ns. The registers below each clock gate,
# and the ungated ones of each leaf buffer, form a subtree. The lanes are
# left to the balance step below. Every subtree
# whose registers arrive earlier than the subtree_percentile of all
# registers gets delay cells and then buffers in front, in two passes.
if {[info exists subtree_percentile]} {
  set subtrees [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk" || [[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    set root "leaf [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]"
    set cursor $pin
    for {set depth 0} {$depth < 100} {incr depth} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $cursor] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_*lgcp* $master]} {
        set root "gate [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]"
        break
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        break
      }
      set cursor [get_pins -of_objects $cell -filter "direction == input"]
    }
    dict lappend subtrees $root $pin
  }
  foreach {pass coarse_step fine_step least_gap} $subtree_passes {
    set arrivals {}
    set means [dict create]
    dict for {root sinks} $subtrees {
      set total 0.0
      foreach sink $sinks {
        set arrival [sta::time_sta_ui [clock_pin_arrival $sink slow]]
        lappend arrivals $arrival
        set total [expr {$total + $arrival}]
      }
      dict set means $root [expr {$total / [llength $sinks]}]
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($subtree_percentile * [llength $arrivals])}]]
    set inserted 0
    dict for {root mean} $means {
      set gap [expr {$target - $mean}]
      if {$gap < $least_gap} {
        continue
      }
      lassign $root kind name
      set loads [expr {$kind eq "gate" ? [get_pins $name] : [dict get $subtrees $root]}]
      set coarse [expr {$coarse_step > 0 ? int($gap / $coarse_step) : 0}]
      set fine [expr {int(round(($gap - $coarse * $coarse_step) / $fine_step))}]
      for {set step 0} {$step < $coarse + $fine} {incr step} {
        set master [expr {$step < $coarse ? $subtree_delay_cell : $subtree_buffer}]
        insert_buffer -buffer_cell $master -load_pins $loads -buffer_name subtree_delay -net_name subtree_delay_net
        incr inserted
      }
    }
    estimate_parasitics -placement
    puts [format "cts: subtree pass %s, %d subtrees, target %.3f ns, %d cells inserted, registers from %.3f to %.3f ns" \
      $pass [dict size $subtrees] $target $inserted [lindex $arrivals 0] [lindex $arrivals end]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Balance the level's own trunks
if {[info exists clock_balance_script]} {
  source $clock_balance_script
}


# Clock the SRAMs early
# The tree builder balances each SRAM clock pin to the registers through a
# chain of delay buffers. Each pin is moved up its chain while it stays
# within sram_early_target ahead of the register mean, which eases hold at
# the SRAM inputs and gives the read path the same time. A chain buffer
# left without loads is removed, and a pin that the tree clocks too early
# gets delay buffers.
set mean [mean_clock_arrival clk slow]
set removed 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] \
    -filter "lib_pin_name == A_CLK"] {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq "" || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      break
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set offset [expr {[sta::time_sta_ui [clock_pin_arrival $pin slow]] - $mean}]
    set step [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    if {$offset - $step < -$sram_early_target} {
      break
    }
    set net [$iterm getNet]
    set buffer [[sta::sta_to_db_pin $driver] getInst]
    $iterm disconnect
    $iterm connect [[sta::sta_to_db_pin $input] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
    estimate_parasitics -placement
  }

  # Delay a pin that runs more than sram_early_limit ahead
  set delays 0
  while {[sta::time_sta_ui [clock_pin_arrival $pin slow]] - $mean < -$sram_early_limit && $delays < 30} {
    insert_buffer -buffer_cell $sram_delay_buffer -load_pins [list $pin] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    estimate_parasitics -placement
    incr delays
  }
  puts [format "cts: %s at %+.3f ns from the register mean" [get_full_name $pin] \
    [expr {[sta::time_sta_ui [clock_pin_arrival $pin slow]] - $mean}]]
}
puts "cts: $removed SRAM delay buffers removed"

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 {*}$setup_repair_args -verbose
puts "cts: setup repaired"
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin -verbose
puts "cts: hold repaired"

# Place in detail
detailed_placement
optimize_mirroring
check_placement -verbose
puts "cts: legal"

estimate_parasitics -placement
check_constraints
report_clock_arrival 7_cts
close_stage 7_cts
report_corners 7_cts
