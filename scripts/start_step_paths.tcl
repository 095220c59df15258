# Slow corner setup paths into the tracker's start-step registers
# Reads a stage database of the lane with the flow's libraries, constraints
# and placement parasitics, and reports, for each start family, the worst
# slack into the registers that a pixel start loads (half_step,
# first_spacing and the fit's shift), the number of endpoints reached and
# how many of them have less than +1.0 ns. The family "any" takes every
# start point, registers whose names synthesis dropped among them. Run
# from the project folder:
#
#   KARLO_CLK_PERIOD_NS=6.66 FLOW_GRADE_STAGES=grade/fit_lane_stages.tcl \
#   FLOW_LEVEL=fit_lane FLOW_BUILD=build/fit_lane_150 FLOW_THREADS=4 \
#   START_PATHS_DB=6_place.odb \
#   openroad -no_init -no_splash -exit -threads 4 scripts/start_step_paths.tcl

source flow/scripts/common.tcl
open_stage $::env(START_PATHS_DB)
estimate_parasitics -placement
puts [format "start_paths: lane slow setup WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]

# Registers that drive the nets of a pattern
proc registers_of {pattern} {
  set registers {}
  foreach net [get_nets -quiet -hierarchical $pattern] {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      lappend registers [get_cells -of_objects $pin]
    }
  }
  return $registers
}

set ends {}
foreach register [concat [registers_of half_step*] [registers_of tracker/first_spacing*] \
                    [registers_of sequencer.shift*]] {
  lappend ends [get_pins -of_objects $register -filter "direction == input && name == D"]
}
if {[llength $ends] == 0} {
  error "start_paths: no start-step register found"
}
puts "start_paths: [llength $ends] start-step endpoints"

set families [list \
  any {} \
  chosen [registers_of tracker/chosen*] \
  center [registers_of center*] \
  cfg_step_shift_max [get_ports cfg_step_shift_max*] \
  cfg_step_min [get_ports cfg_step_min*]]
foreach {family from} $families {
  if {$family eq "any"} {
    set paths [find_timing_paths -to $ends -corner slow -path_delay max \
      -group_path_count 200 -endpoint_path_count 1]
  } elseif {[llength $from] == 0} {
    puts "start_paths: $family has no start point in this netlist"
    continue
  } else {
    set paths [find_timing_paths -from $from -to $ends -corner slow -path_delay max \
      -group_path_count 200 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    puts "start_paths: $family reaches no start-step register"
    continue
  }
  set below 0
  foreach path $paths {
    if {[get_property $path slack] < 1.0} {
      incr below
    }
  }
  set worst [lindex $paths 0]
  puts [format "start_paths: %-18s worst slack %+.3f ns, %d endpoints, %d below +1.0 ns, worst from %s" \
    $family [get_property $worst slack] [llength $paths] $below \
    [get_full_name [get_property $worst startpoint]]]
}

report_checks -to $ends -corner slow -path_delay max -fields {fanout cap slew} -digits 2
