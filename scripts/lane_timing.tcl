# Lane timing on the flow's parasitics

source flow/scripts/common.tcl
set mode $::env(LANE_MODE)
set corner $::env(LANE_CORNER)

# Set the margins
# Setup keeps 0.05 ns at the slow corner and hold 0.05 ns at the fast one
# in the functional modes. Shift keeps only a positive slack.
if {$mode eq "shift"} {
  set setup_limit 0.0
  set hold_limit 0.0
} else {
  set setup_limit 0.05
  set hold_limit 0.05
}

# Read one corner of the routed lane
define_corners $corner
foreach lib [set ::${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/fit_lane/$mode.sdc
set_propagated_clock [all_clocks]
set spef $build_dir/6_final_$corner.spef
if {![file exists $spef]} {
  puts "lane_timing: $mode $corner has no parasitics, $spef is missing"
  exit 1
}
read_spef $spef

# Check the annotation
utl::teeStringBegin
report_parasitic_annotation
set messages [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]} {
  puts "lane_timing: $mode $corner has no annotation report"
  exit 1
}

# Judge setup at the slow corner and hold at the fast one
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_end [get_full_name [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] endpoint]]
set hold_end [get_full_name [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] endpoint]]
set failures {}
if {$corner eq "slow" && $setup < $setup_limit} {
  lappend failures [format "setup %.3f ns under %.2f ns at %s" $setup $setup_limit $setup_end]
}
if {$corner eq "fast" && $hold < $hold_limit} {
  lappend failures [format "hold %.3f ns under %.2f ns at %s" $hold $hold_limit $hold_end]
}
puts [format "lane_timing: %-5s %-4s setup WNS %7.3f ns (%s), hold WNS %7.3f ns (%s), %d drivers unannotated" \
  $mode $corner $setup $setup_end $hold $hold_end $unannotated]
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
foreach failure $failures {
  puts "lane_timing: $mode $corner FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
