# Liberty revision case

# Read the revision named by the caller
set lib $::env(LIBERTY_CASE_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $lib]
regexp {revision : "\$Revision: ([0-9.]+) \$"} [read $channel] -> revision
close $channel
read_liberty $lib
read_verilog scripts/liberty_case/case.v
link_design liberty_case

# Time one buffer into both inputs of a NAND
create_clock -name case_clock -period 10
set_input_delay 0 -clock case_clock [get_ports a]
set_input_transition 0.1 [get_ports a]
set_output_delay 0 -clock case_clock [get_ports y]
set_load 0.005 [get_ports y]
set max_arrival [expr {10.0 - [get_property [find_timing_paths -path_delay max] slack]}]
set min_arrival [get_property [find_timing_paths -path_delay min] slack]

# Report the load range and the arrivals
set net [get_nets n]
puts [format "liberty_case: %-8s revision %s, load of u_buf %.2f to %.2f fF, arrival at y %.4f ns max, %.4f ns min" \
  $::env(LIBERTY_CASE_LABEL) $revision \
  [expr {[$net pin_capacitance [sta::cmd_scene] min] * 1e15}] \
  [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}] \
  $max_arrival $min_arrival]
