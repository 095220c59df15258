# Clock tree

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_stage 6_place.odb
set_dont_use $dont_use_cells
set_layers_from_block

# Build the tree from the clock pin
puts "cts: clock tree from [get_full_name [get_ports clk]]"
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
puts "cts: tree built"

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

# Clock the SRAMs early
# The tree builder balances each SRAM clock pin to the registers through a
# chain of delay buffers. Each pin is moved up its chain while it stays
# within sram_early_target ahead of the register mean, which eases hold at
# the SRAM inputs and gives the read path the same time. A chain buffer
# left without loads is removed.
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
  puts [format "cts: %s at %+.3f ns from the register mean" [get_full_name $pin] \
    [expr {[sta::time_sta_ui [clock_pin_arrival $pin slow]] - $mean}]]
}
puts "cts: $removed SRAM delay buffers removed"

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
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
