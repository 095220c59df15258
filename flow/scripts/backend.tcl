# Shared back-end steps

source flow/$level/backend.tcl

# Read the settings of another grade over the level's
if {[info exists ::env(FLOW_GRADE_BACKEND)]} {
  source $::env(FLOW_GRADE_BACKEND)
}
if {![info exists global_route_flags]} {
  set global_route_flags {}
}
if {![info exists legalize_args]} {
  set legalize_args {}
}
if {![info exists grt_repair_design]} {
  set grt_repair_design 1
}
if {![info exists grt_repair_timing]} {
  set grt_repair_timing 1
}
# Moves of setup repair after the tree, in repair_timing's -sequence terms;
# empty keeps the tool's own sequence.
if {![info exists setup_repair_moves]} {
  set setup_repair_moves {}
}
set setup_repair_args [expr {$setup_repair_moves eq {} ? {} : [list -sequence $setup_repair_moves]}]

# Open a stage after the tree
# Port budgets follow the built tree, so the SDC is read with
# clock_tree_built set, and every clock is propagated.
proc open_clocked_stage {database} {
  set ::clock_tree_built 1
  open_stage $database
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use_cells
}

# Keep the routing layers of the placement
# A level that sets clock_layers routes its clock tree above its leaf nets
# there, and its clock wires are estimated on the lowest of those layers.
proc set_layers_from_block {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  if {[info exists ::clock_layers]} {
    set_routing_layers -signal $lowest-$highest -clock [join $::clock_layers -]
    foreach corner {slow fast} {
      set_wire_rc -clock -layer [lindex $::clock_layers 0] -corner $corner
    }
  } else {
    set_routing_layers -signal $lowest-$highest -clock $lowest-$highest
  }

  return [list $lowest $highest]
}

# Repair with room to legalize
# Repair legalizes its own buffers within the default distance, and one put
# on a route over a lane can't be placed there. The design is then
# legalized with legalize_args and the repair is run again.
proc repair_with_room {script} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {uplevel 1 $script} message]} {
      return
    }
    if {![string match *DPL-0036* $message] || $attempt == 3} {
      error $message
    }
    puts "flow: repair stopped at legalization, legalizing with $::legalize_args"
    detailed_placement {*}$::legalize_args
  }
}

# Derate the routing layers
# Repair puts wire buffers along a route that crosses a hardened block,
# where there are no rows to legalize them, so the blocks' upper layers get
# no capacity.
proc set_route_adjustments {} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![info exists ::diode_blocks]} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::diode_blocks} {
      continue
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    foreach layer $::block_route_layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
  puts "flow: no capacity on $::block_route_layers over [join $::diode_blocks]"
}

# Pins that need an antenna diode
# A hardened block's abstract carries no antenna data, so check_antennas
# can't see a long net into a block. Every block input and every gate input
# that a block output drives gets a diode beside it.
proc block_diode_targets {} {
  set diode_master [[ord::get_db] findMaster $::antenna_cell]
  set targets {}
  if {![info exists ::diode_blocks]} {
    return $targets
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::diode_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
        continue
      }
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && ![$master isBlock] && $master ne $diode_master} {
          lappend targets $sink
        }
      }
    }
  }
  return $targets
}

# Route in detail with antenna rounds
# Each antenna round reruns the first passes of the router, so the rounds
# are few. Returns the router's marker count.
proc route_in_detail {stage} {
  set route_args [list -output_drc $::build_dir/reports/${stage}_drc.rpt \
    -droute_end_iter $::route_end_iteration -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas] && $round < $::route_antenna_rounds} {
    incr round
    puts "flow: antenna round $round"
    repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::build_dir/reports/${stage}_antennas.rpt
  set markers [drt::detailed_route_num_drvs]
  puts "flow: $markers routing violations after the $stage route"

  # Count nets without wires
  # The router leaves a net without guides open and reports no marker.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr markers
      puts "flow: [$net getName] has no wires"
    }
  }
  return $markers
}

# Put an antenna diode beside a pin
proc place_diode {target name} {
  set box [$target getBBox]
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::antenna_cell] $name]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$target getNet]
}

# Save a routed stage and report it
# extract_parasitics drops the router's patches, so the database is written
# before the extraction.
proc save_routed_stage {stage} {
  write_db $::build_dir/$stage.odb
  puts "flow: wrote $::build_dir/$stage.odb"
  extract_and_annotate $::build_dir/$stage.spef
  report_stage $stage
  report_corners $stage
  report_clock_arrival $stage
}

# Report setup and hold at both corners
proc report_corners {stage} {
  set report $::build_dir/reports/$stage.rpt
  set channel [open $report a]
  foreach corner {slow fast} {
    set line [format "%s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts "flow: $line"
    puts $channel $line
  }
  close $channel
  report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -format end >> $report
  report_checks -corner slow -path_delay max -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report
  report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -format end >> $report
  report_checks -corner fast -path_delay min -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Report the clock at registers and SRAMs
# A register's arrival is the mean of its rise at early and late, as the
# port budgets take it. SRAM clock pins may run early by up to
# sram_early_limit, never late.
proc report_clock_arrival {stage} {
  set report $::build_dir/reports/$stage.rpt
  set channel [open $report a]
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $::sram_clock_pins} {
        lappend pins $pin
      }
    }
  }
  set late 0
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set line [format "%s corner mean register clock arrival %.3f ns" $corner $mean]
    puts "flow: $line"
    puts $channel $line
    foreach pin $pins {
      set arrival [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
      set slew [get_property $pin slew_max_rise]
      set offset [expr {$arrival - $mean}]
      set line [format "%s corner %s arrival %.3f ns (%+.3f ns from the mean), slew %.3f ns" \
        $corner [get_full_name $pin] $arrival $offset $slew]
      puts "flow: $line"
      puts $channel $line
      if {$offset > 0.0 || $offset < -$::sram_early_limit} {
        incr late
      }
    }
  }
  close $channel
  if {$late} {
    puts "flow: WARNING $late SRAM clock arrivals lie outside 0 to -$::sram_early_limit ns of the mean"
  }
  report_clock_skew -setup >> $report
}

# Arrival of the rising clock at one corner
proc clock_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner " [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "flow: no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Route globally and count the overflow
# global_route stops on overflow that its extra passes can't remove, and
# otherwise prints a table whose total line gives the overflow left.
proc route_and_count_overflow {congestion_report} {
  file delete $congestion_report
  puts "global_route: routing"
  utl::teeStringBegin
  global_route {*}$::global_route_flags -congestion_iterations $::congestion_iterations \
    -congestion_report_file $congestion_report -verbose
  set messages [utl::teeStringEnd]
  # Repair after the route reroutes each net that it changes, one repeater
  # at a time. With the resistance-aware cost left on, the top's first
  # repair_design did not finish its first 1,000 nets in 20 minutes (run
  # eco_balance), so only this route and the batches that end an
  # incremental route weigh resistance.
  grt::set_resistance_aware 0
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $messages \
      -> horizontal vertical overflow]} {
    error "flow: no overflow total in the global route report"
  }
  puts "flow: global route overflow $overflow (horizontal $horizontal, vertical $vertical)"
  return $overflow
}

# Extract parasitics and annotate both corners
# Parasitics from extract_parasitics reach neither corner of a two-corner
# session, so they go through a SPEF that each corner reads.
proc extract_and_annotate {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
  utl::teeStringBegin
  report_parasitic_annotation
  set messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]} {
    error "flow: no parasitic annotation report"
  }
  puts "flow: parasitics from $spef, $unannotated drivers unannotated"
}
