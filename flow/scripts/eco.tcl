# Timing ECO on the routed design

source flow/scripts/common.tcl

# Read the level's ECO settings
# They come ahead of the back-end settings, which a grade extends with its
# own.
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
source flow/scripts/backend.tcl
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
if {![info exists eco_setup_goal]} {
  set eco_setup_goal 0.0
}

# Format a line of the round table
proc format_row {row} {
  lassign $row round figures added resized rerouted markers seconds
  format "%-6s %10.3f %10.3f %10.3f %6d %6d %7d %6d %8d %9d %8d %5ds" $round \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
    $added $resized $rerouted $markers $seconds
}

# Read and write the state that a round hands on
proc status_file {round} {
  return $::build_dir/9_eco_round$round.status
}

proc write_status {status} {
  set channel [open [status_file $::round] w]
  puts $channel $status
  close $channel
}

proc read_status {round} {
  if {![file exists [status_file $round]]} {
    error "eco: round $round left no [status_file $round]"
  }
  set channel [open [status_file $round]]
  set status [string trim [read $channel]]
  close $channel
  return $status
}

# Run each round in an OpenROAD session of its own
# A second round in one session aborted inside the global router's pin
# access (DRT-0073 thrown in a worker thread, which no catch can take), so
# each round opens the database that the round before wrote.
if {![info exists ::env(ECO_ROUND)]} {
  set rows {}
  for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
    set ::env(ECO_ROUND) $round

    # Run the round, and again without setup repair if it stops
    # Setup repair on the routed top stopped once inside the incremental
    # router (GRT-0703, a pin without a route segment), which ended the
    # stage. A round that stops twice leaves its input as the result.
    set stopped 1
    foreach setup_repair {1 0} {
      file delete [status_file $round]
      set ::env(ECO_SETUP_REPAIR) $setup_repair
      if {![catch {exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/scripts/eco.tcl \
          >@ stdout 2>@ stderr}]} {
        set stopped 0
        break
      }
      puts "eco: WARNING round $round stopped with setup repair [expr {$setup_repair ? "on" : "off"}]"
    }
    if {$stopped} {
      file delete [status_file $round]
      set ::env(ECO_SAVE_INPUT) 1
      exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/scripts/eco.tcl >@ stdout 2>@ stderr
      unset ::env(ECO_SAVE_INPUT)
      set status [read_status $round]
      break
    }
    set status [read_status $round]
    if {[dict exists $status row]} {
      lappend rows [dict get $status row]
    }

    # Keep the input of a round that gained nothing
    if {[dict get $status state] eq "regressed"} {
      set ::env(ECO_ROUND) [expr {$round - 1}]
      set ::env(ECO_SAVE_INPUT) 1
      exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/scripts/eco.tcl >@ stdout 2>@ stderr
      unset ::env(ECO_SAVE_INPUT)
      set status [read_status [expr {$round - 1}]]
    }
    if {[dict get $status state] eq "saved"} {
      break
    }
  }
  if {[dict get $status state] ne "saved"} {
    error "eco: no round saved 9_eco"
  }
  set final [dict get $status final]

  # Tabulate the rounds
  set table [list [format "%-6s %10s %10s %10s %6s %6s %7s %6s %8s %9s %8s %6s" round "setup WNS" "setup TNS" "hold WNS" \
    slew cap fanout added resized rerouted markers time]]
  foreach row $rows {
    lappend table [format_row $row]
  }
  lappend table [format "%-6s %10.3f %10.3f %10.3f %6d %6d %7d" final \
    [dict get $final setup_wns] [dict get $final setup_tns] [dict get $final hold_wns] \
    [dict get $final slew] [dict get $final capacitance] [dict get $final fanout]]
  set channel [open $build_dir/reports/9_eco_rounds.rpt w]
  foreach line $table {
    puts "eco: $line"
    puts $channel $line
  }
  close $channel
  exit
}

# Open the input of the round
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "9_route.odb" : "9_eco_round[expr {$round - 1}].odb"}]
open_clocked_stage $input
lassign [set_layers_from_block] lowest highest
set block [ord::get_db_block]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set status [dict create state routed markers 0]
set previous {}
if {$round > 1} {
  set previous [read_status [expr {$round - 1}]]
  dict set status markers [dict get $previous markers]
}

# Mean register clock arrival
# The shared procedures call it, and it is defined here only where they
# lack it. A register's arrival is the mean of its early and late rise.
if {[info commands mean_clock_arrival] eq ""} {
  proc mean_clock_arrival {clock corner} {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]
          || [get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
        continue
      }
      lappend arrivals [sta::time_sta_ui [clock_pin_arrival $pin $corner]]
    }
    if {![llength $arrivals]} {
      error "eco: no register on clock $clock"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}

# Extract a routed database and annotate both corners
# extract_parasitics leaves wires that the router rejects (DRT-1010 on
# non-orthogonal wires), so a second OpenROAD extracts each round's input.
proc extract_in_child {database stage} {
  set spef $::build_dir/$stage.spef
  set script $::build_dir/${stage}_extract.tcl
  set log $::build_dir/logs/${stage}_extract.log
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "define_process_corner -ext_model_index 0 nominal"
  puts $channel "extract_parasitics -ext_model_file $::rcx_rules"
  puts $channel "write_spef $spef"
  close $channel
  file delete $spef
  exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) $script > $log 2>@1
  if {![file exists $spef]} {
    error "eco: no $spef written, see $log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
  utl::teeStringBegin
  report_parasitic_annotation
  set messages [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]} {
    error "eco: no parasitic annotation report"
  }
  puts "eco: parasitics from $spef, $unannotated drivers unannotated"
}

# Report the misses of a round
# Timing is updated by report_corners first, because the violation counts
# crash on a graph without arrivals.
proc round_figures {stage} {
  file delete $::build_dir/reports/$stage.rpt
  report_corners $stage
  report_checks -from [get_ports $::reset_ports] -path_delay min -corner fast -format end \
    -group_path_count 5 >> $::build_dir/reports/$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build_dir/reports/$stage.rpt
  set figures [dict create \
    setup_wns [sta::worst_slack -corner slow -max] \
    setup_tns [sta::total_negative_slack -corner slow -max] \
    hold_wns [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}] \
    hold_tns [expr {[sta::total_negative_slack -corner slow -min] + [sta::total_negative_slack -corner fast -min]}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  dict set figures electrical [expr {[dict get $figures slew] + [dict get $figures capacitance] \
    + [dict get $figures fanout]}]
  set setup_wns [expr {min([sta::worst_slack -corner slow -max], [sta::worst_slack -corner fast -max])}]
  dict set figures clean [expr {$setup_wns >= $::eco_setup_goal && [dict get $figures hold_wns] >= 0.0
    && [dict get $figures electrical] == 0}]
  return $figures
}

# Tell whether a round improved on the one before
# The worse of setup and hold counts first. In one trial a round that
# cleared four fanout misses took setup from +0.120 to -0.103 ns.
proc round_gains {before after} {
  set worst_before [expr {min([dict get $before setup_wns], [dict get $before hold_wns])}]
  set worst_after [expr {min([dict get $after setup_wns], [dict get $after hold_wns])}]
  if {$worst_after > $worst_before + 0.001} {
    return 1
  }
  if {$worst_after < $worst_before - 0.001} {
    return 0
  }
  foreach key {setup_tns hold_tns} {
    if {[dict get $after $key] > [dict get $before $key] + 0.001} {
      return 1
    }
  }
  return [expr {[dict get $after electrical] < [dict get $before electrical]}]
}

# Pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signal nets with pins to join
proc routed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Signal nets that the router left without wires
proc nets_without_wires {} {
  set open {}
  foreach net [routed_nets] {
    if {[$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}

# Hand nets to the incremental global route
# The router updates only nets that change while it runs, so each net is
# taken off one of its pins and put back, after its wire is removed.
proc reroute_nets {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Nets on the cells within reach of a net's pins
proc neighbour_nets {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set neighbours [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && ![$other isSpecial] && [$other getSigType] ni {POWER GROUND}} {
          dict set neighbours [$other getName] $other
        }
      }
      break
    }
  }
  return [dict values $neighbours]
}

# Route in detail, past pins without access
# On a routed block the router can stop with DRT-1231 on a pin that it
# finds no access point for, on nets that the ECO did not touch. The wires
# of those nets are removed, the nets are routed globally again, and the
# route is repeated.
proc route_round {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_in_detail 9_eco} result]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return $result
    }
    if {![string match *DRT-1231* $result] || $attempt == 3} {
      error $result
    }
    set stuck [dict create]
    foreach {match name} [regexp -all -inline -line {No access point for (\S+)} $messages] {
      set name [string trimright [regsub {^PIN/} $name {}] .]
      set iterm [$::block findITerm $name]
      set net NULL
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      } elseif {[$::block findBTerm $name] ne "NULL"} {
        set net [[$::block findBTerm $name] getNet]
      }
      if {$net ne "NULL"} {
        dict set stuck [$net getName] $net
      }
    }
    if {![dict size $stuck]} {
      error "eco: the router stopped with DRT-1231 and names no pin that can be found"
    }
    puts "eco: pins without access on [dict size $stuck] nets ([join [dict keys $stuck] { }]), routing them again"
    global_route -start_incremental
    reroute_nets [dict values $stuck]
    global_route {*}$::global_route_flags -end_incremental
  }
}

# Route the nets left open
# A net without guides gets no wires and no marker from the router. Such a
# net is routed again alone, then with the nets around its pins, and the
# stage stops if any is left open after that.
proc close_open_nets {markers} {
  foreach scope {alone neighbours} {
    set open [nets_without_wires]
    if {![llength $open]} {
      return $markers
    }
    set nets $open
    if {$scope eq "neighbours"} {
      set nets [dict create]
      foreach net $open {
        dict set nets [$net getName] $net
        foreach other [neighbour_nets $net 10000] {
          dict set nets [$other getName] $other
        }
      }
      set nets [dict values $nets]
    }
    puts "eco: [llength $open] nets without wires, routing [llength $nets] nets again ($scope)"
    global_route -start_incremental
    reroute_nets $nets
    global_route {*}$::global_route_flags -end_incremental
    set markers [route_round]
  }
  set open [nets_without_wires]
  if {[llength $open]} {
    error "eco: [llength $open] nets left without wires: [join [lmap net $open {$net getName}] { }]"
  }
  return $markers
}

# Save the stage and judge it
# Nets whose extracted resistor network leaves a pin apart
# A routed net's *RES entries join its pins and inner nodes; a net whose
# pins fall into more than one group is open.
proc spef_open_nets {spef} {
  set channel [open $spef]
  set names [dict create]
  set opens {}
  set net ""
  set section ""
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
      continue
    }
    set key [lindex $fields 0]
    if {$key eq "*D_NET"} {
      set net [lindex $fields 1]
      set section ""
      set pins {}
      array unset parent
      continue
    }
    if {$key in {*NAME_MAP *CONN *CAP *RES}} {
      set section $key
      continue
    }
    if {$section eq "*NAME_MAP" && [llength $fields] == 2} {
      dict set names $key [lindex $fields 1]
    } elseif {$section eq "*CONN" && $key in {*I *P}} {
      lappend pins [lindex $fields 1]
    } elseif {$section eq "*RES" && [llength $fields] >= 4} {
      set roots {}
      foreach node [lrange $fields 1 2] {
        while {[info exists parent($node)] && $parent($node) ne $node} {
          set node $parent($node)
        }
        set parent($node) $node
        lappend roots $node
      }
      set parent([lindex $roots 0]) [lindex $roots 1]
    } elseif {$key eq "*END" && $net ne ""} {
      set groups {}
      foreach pin $pins {
        set node $pin
        while {[info exists parent($node)] && $parent($node) ne $node} {
          set node $parent($node)
        }
        if {$node ni $groups} {
          lappend groups $node
        }
      }
      if {[llength $groups] > 1} {
        lappend opens [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
      }
      set net ""
    }
  }
  close $channel
  return $opens
}

# Route the open nets again
# The detailed router can cut a net that the round did not change and
# report no marker. In runs release_1_0b and release_1_0c the first round
# moved a jog of the lane clock trunk net u_lane0_trunk_net10458 on
# TopMetal1 and wrote back the 45.8 um wire above the jog as a single
# point. The next round's router then reached that net and stopped
# (DRT-0206), and sign-off found the open. Every round's result is
# therefore checked on an extraction of its own before it is handed on or
# saved, and an open net is routed again. The extraction runs in a child,
# since extracting in this session leaves wires that the router then
# rejects (DRT-1010).
proc close_extracted_opens {} {
  for {set attempt 0} {$attempt <= 2} {incr attempt} {
    write_db $::build_dir/9_eco_check.odb
    extract_in_child $::build_dir/9_eco_check.odb 9_eco_check
    set opens [spef_open_nets $::build_dir/9_eco_check.spef]
    file delete $::build_dir/9_eco_check.odb
    if {![llength $opens]} {
      puts "eco: no open net in the extraction of the result"
      return
    }
    if {$attempt == 2} {
      error "eco: [llength $opens] nets still open: [join $opens { }]"
    }
    puts "eco: [llength $opens] open nets in the extraction of the result ([join $opens { }]), routing them again"
    set nets {}
    foreach name $opens {
      set net [$::block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        error "eco: open net $name of the extraction is not in the database"
      }
      lappend nets $net
    }
    global_route -start_incremental
    reroute_nets $nets
    global_route {*}$::global_route_flags -end_incremental
    dict set ::status markers [close_open_nets [route_round]]
  }
}

proc save_eco {status} {
  set ::status $status
  close_extracted_opens
  set status $::status
  save_routed_stage 9_eco
  set final [round_figures 9_eco_final]
  dict set status final $final
  dict set status state saved
  write_status $status

  # Judge the result
  set misses {}
  foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
      set slack [sta::worst_slack -corner $corner -$side]
      if {$slack < 0.0} {
        lappend misses [format "%s %s %.3f ns" $corner $check $slack]
      }
    }
  }
  foreach {count kind} [list [dict get $final slew] slew [dict get $final capacitance] capacitance \
      [dict get $final fanout] fanout [dict get $status markers] "routing violations"] {
    if {$count > 0} {
      lappend misses "$count $kind"
    }
  }
  if {[llength $misses]} {
    puts "eco: WARNING left after the ECO: [join $misses {, }]"
  } else {
    puts "eco: setup and hold met at both corners, no electrical misses, no routing violations"
  }
}

# Time the resets' removal as shift does
# Shift mode reaches every flop from rst_n and presetn, and their removal
# checks fail there, while the flow constraints drop the hold checks of
# both ports. Restoring those checks times the same paths as shift, since
# the flow leaves test_mode and scan_en free.
unset_path_exceptions -hold -from [get_ports $reset_ports]

remove_fillers
set_route_adjustments

set started [clock seconds]

# Extract the input
extract_in_child $build_dir/$input 9_eco_round$round
set figures [round_figures 9_eco_round$round]
dict set status figures $figures
puts [format "eco: round %d starts at setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d slew, %d capacitance and %d fanout misses" \
  $round [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
  [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
if {[dict get $figures clean]} {
  puts "eco: round $round starts clean, stopping"
  save_eco $status
  exit
}
if {[info exists ::env(ECO_SAVE_INPUT)]} {
  puts "eco: the input of round $round stands as the result"
  save_eco $status
  exit
}
if {[dict exists $previous figures] && ![round_gains [dict get $previous figures] $figures]} {
  puts "eco: round [expr {$round - 1}] gains nothing, so its input stands"
  dict set status state regressed
  write_status $status
  exit
}
if {$round > $eco_rounds} {
  puts "eco: round [expr {$round - 1}] gains, its result stands"
  save_eco $status
  exit
}

# Estimate the changed nets from their placement
# Repair keeps the extracted values of the nets that it leaves alone. An
# estimate of every net followed by the SPEF stops repair with EST-0104,
# so only the source of new estimates is set.
est::set_parasitics_src placement

# Record the cells and nets before the edits
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets [dict create]
foreach net [routed_nets] {
  dict set old_nets [$net getName] [net_pins $net]
}
set open_before [nets_without_wires]
if {[llength $open_before]} {
  puts "eco: [llength $open_before] nets without wires in the input: [join [lmap net $open_before {$net getName}] { }]"
}

# Start the incremental global route
# It starts ahead of the edits, so that the router records every net
# that they create or change.
global_route -start_incremental

# Put a buffer between a net and some of its loads
# The buffer is made in the database, because insert_buffer stops on the
# mix of extracted and estimated parasitics (EST-0104).
proc buffer_loads {net loads master name x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $::block ${name}_net]
  $branch setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $net
    } else {
      [$buffer findITerm [$mterm getName]] connect $branch
    }
  }
  return $buffer
}

# Loads of a net other than antenna diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::antenna_master} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffer the delay cells that drive several clock sinks
# Subtree balancing in the clock-tree stage puts a delay cell ahead of a
# subtree, and where that subtree is a few registers the delay cell drives
# them itself. Five registers behind one sg13g2_dlygate4sd3_1 saw a clock
# slew of 227 ps at the typical corner (run release_1_0), over the 150 ps
# limit, so such a cell gets a buffer after it.
set delay_buffers 0
set delay_master [[ord::get_db] findMaster $subtree_delay_cell]
set subtree_master [[ord::get_db] findMaster $subtree_buffer]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $delay_master} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [net_loads $net]] < 2} {
    continue
  }
  lassign [$inst getLocation] x y
  buffer_loads $net [net_loads $net] $subtree_master eco${round}_delay_buffer_$delay_buffers $x [expr {$y + 4000}]
  incr delay_buffers
}
puts "eco: $delay_buffers clock delay cells with several sinks buffered"

# Buffer SRAM outputs over their capacitance limit at the pin
# The cosine SRAM's A_DOUT[12] drove 67.58 fF of routed net against its
# 64 fF limit after every ECO round of run release_1_0, since repair split
# the net further out. Such an output gets a buffer under its pin, which
# then drives the whole net.
utl::teeStringBegin
report_check_types -max_capacitance -violators
set capacitance_report [utl::teeStringEnd]
set output_master [[ord::get_db] findMaster $sram_input_buffer]
set output_buffers 0
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $capacitance_report] {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || ![[$iterm getInst] isBlock] || [$iterm getIoType] ne "OUTPUT"} {
    continue
  }
  set box [$iterm getBBox]
  buffer_loads [$iterm getNet] [net_loads [$iterm getNet]] $output_master eco${round}_sram_output_$output_buffers \
    [$box xMin] [expr {[$box yMin] - 4000}]
  incr output_buffers
}
puts "eco: $output_buffers SRAM outputs over their capacitance limit buffered at the pin"

# Drive the detoured nets harder
# Global routing takes some spine nets round a lane row when the spine is
# full beside the cosine SRAM: in run release_1_0 a 650 um net from
# wire11461 went along the die's south edge and took 0.89 pF. Repair
# judges a net by its pins' placement and leaves such a net as it is, so a
# buffer whose extracted load breaks the slew limit is swapped for the
# largest buffer. Clock nets keep their buffers. This eases the detour and
# does not remove it: on that net the slew at wire11460/A fell from 2.66 to
# 2.42 ns in a trial of the first round, since the wire's own resistance
# sets most of it.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set strong_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
set strengthened {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $slew_report] {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"
      || [[$iterm getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[$inst getMaster] getName]] && [$inst getName] ni $strengthened} {
    $inst swapMaster $strong_master
    lappend strengthened [$inst getName]
  }
}
puts "eco: [llength $strengthened] buffers on detoured nets swapped for [$strong_master getName]"

# Balance the clock on the extracted routes
# The clock-tree stage evens out the lane trunks and balances the top's
# tree against the lanes on placement estimates. Routed and extracted, the
# lanes' registers came out 0.29 ns apart and the top's registers 0.12 to
# 0.41 ns before them, with the previous-line SRAM 0.61 ns before the flat
# register mean (run release_1_0). Each round therefore measures the clock
# on the extracted routes: every lane whose clock pin is early gets buffers
# in front of its pin, then the top's tree gets buffers after its root
# buffer until its registers meet the lanes' (or each lane gets one more
# where the top is the later), and a top SRAM that is clocked more than
# sram_early_limit before the top's registers gets a buffer in front of
# its clock pin. Buffers are added while the gap is over half the
# step of the last one.
if {[info exists lane_gates]} {
  set balance_master [[ord::get_db] findMaster $balance_buffer]
  set view [open $lane_views/fit_lane_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {mean register clock arrival: clk ([0-9.]+) ns} $text -> lane_insertion]} {
    error "eco: no mean register clock arrival in $lane_views/fit_lane_slow.lib"
  }
  set lane_pins {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] eq "fit_lane"} {
      lappend lane_pins [$inst findITerm $lane_clock_pin]
    }
  }
  proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [sta::time_sta_ui [clock_pin_arrival $pin slow]]
  }
  proc lane_register_mean {lane_pins lane_insertion} {
    set total 0.0
    foreach iterm $lane_pins {
      set total [expr {$total + [pin_arrival $iterm]}]
    }
    return [expr {$total / [llength $lane_pins] + $lane_insertion}]
  }

  # Delay a lane clock pin by one buffer beside the pin
  set balance_count 0
  proc delay_lane_pin {iterm} {
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set name eco$::round\_clock_balance_$::balance_count
    incr ::balance_count
    buffer_loads $net [net_loads $net] $::balance_master $name [expr {$x + 6000}] $y
  }

  # Even out the lanes
  set latest [tcl::mathfunc::max {*}[lmap iterm $lane_pins {pin_arrival $iterm}]]
  foreach iterm $lane_pins {
    set added 0
    set step 0.1
    while {$added < 10 && $latest - [pin_arrival $iterm] > $step / 2.0} {
      set before [pin_arrival $iterm]
      delay_lane_pin $iterm
      set step [expr {[pin_arrival $iterm] - $before}]
      incr added
    }
    puts [format "eco: %s/%s at %.3f ns after %d balance buffers" [[$iterm getInst] getName] \
      $lane_clock_pin [pin_arrival $iterm] $added]
  }

  # Bring the top's registers to the lanes'
  set root {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_root\d*$} [$inst getName]]} {
      lappend root $inst
    }
  }
  if {[llength $root] != 1} {
    error "eco: [llength $root] clock root buffers found, one expected"
  }
  lassign [$root getLocation] root_x root_y
  set top_added 0
  set lane_added 0
  set step 0.1
  while {$top_added + $lane_added < 10} {
    set lane_mean [lane_register_mean $lane_pins $lane_insertion]
    set top_mean [mean_clock_arrival clk slow]
    set gap [expr {$lane_mean - $top_mean}]
    if {abs($gap) <= $step / 2.0} {
      break
    }
    if {$gap > 0} {
      set net [[$root getFirstOutput] getNet]
      buffer_loads $net [net_loads $net] $balance_master eco${round}_clock_balance_$balance_count \
        [expr {$root_x + 4000}] [expr {$root_y + 16000}]
      incr balance_count
      set step [expr {[mean_clock_arrival clk slow] - $top_mean}]
      incr top_added
    } else {
      foreach iterm $lane_pins {
        delay_lane_pin $iterm
      }
      set step [expr {[lane_register_mean $lane_pins $lane_insertion] - $lane_mean}]
      incr lane_added
    }
  }
  puts [format "eco: top registers at %.3f ns, lane registers at %.3f ns, %d buffers after the root, %d before each lane" \
    [mean_clock_arrival clk slow] [lane_register_mean $lane_pins $lane_insertion] $top_added $lane_added]

  # Keep the top's SRAMs within reach of its registers
  set top_mean [mean_clock_arrival clk slow]
  set sram_master [[ord::get_db] findMaster $sram_delay_buffer]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fit_lane"} {
      continue
    }
    foreach pin_name $sram_clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set added 0
      while {$added < 5 && [pin_arrival $iterm] < $top_mean - $sram_early_limit} {
        set box [$iterm getBBox]
        buffer_loads [$iterm getNet] [list $iterm] $sram_master eco${round}_sram_clock_$balance_count \
          [$box xMin] [expr {[$box yMin] - 4000}]
        incr balance_count
        incr added
      }
      if {$added} {
        puts [format "eco: %s/%s at %+.3f ns from the top's registers after %d buffers" [$inst getName] $pin_name \
          [expr {[pin_arrival $iterm] - $top_mean}] $added]
      }
    }
  }
}

# Pull in the late registers
# The tree builder taps registers off its chains of delay buffers, and a
# few hang far down a chain, up to 1.3 ns after the register mean, which
# breaks the port skew. Each register later than clock_late_limit after
# the mean moves up its chain one buffer at a time while it stays late.
set mean [mean_clock_arrival clk slow]
set pulled 0
set emptied {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock] || [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
    continue
  }
  set moves 0
  while {$moves < 20} {
    set arrival [sta::time_sta_ui [clock_pin_arrival $pin slow]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$arrival - $mean <= $clock_late_limit || $driver eq "NULL"
        || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend emptied [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [[[$driver getInst] findITerm A] getNet]
    incr moves
  }
  if {$moves} {
    incr pulled
    puts [format "eco: %s up %d clock buffers to %+.3f ns from the mean" [get_full_name $pin] $moves \
      [expr {[sta::time_sta_ui [clock_pin_arrival $pin slow]] - $mean}]]
  }
}
puts "eco: $pulled late registers pulled in"

# Remove the clock buffers left without loads
# The router stops on a driver without loads (DRT-0222), so a chain
# buffer whose every register moved up is removed, and so on up the chain.
set unloaded 0
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set buffer [[$net getFirstOutput] getInst]
  lappend emptied [[[$buffer findITerm A] getNet] getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr unloaded
}
puts "eco: $unloaded clock buffers without loads removed"

# Split clock nets over the fanout limit
# repair_design leaves clock nets alone. Their sinks are shared out,
# nearest in x together, among new buffers at the limit, which delays
# those registers by one buffer before timing repair sees them. The
# buffers are made in the database, because insert_buffer stops on the
# mix of extracted and estimated parasitics (EST-0104).
utl::teeStringBegin
report_check_types -max_fanout -violators
set fanout_report [utl::teeStringEnd]
set clock_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
foreach mterm [$clock_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set clock_pins([$mterm getIoType]) [$mterm getName]
  }
}
set clock_splits 0
foreach {line pin_name limit fanout} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+(\d+)\s+\S*\s*\(VIOLATED\)$} $fanout_report] {
  if {![sta::is_clock [get_pins $pin_name]]} {
    continue
  }
  set net [[$block findITerm $pin_name] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $antenna_master} {
      lappend sinks [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin] $iterm]
    }
  }

  # Leave a net that is over the limit only through its diodes
  # The fanout limit counts the antenna diodes, which stay on the net, so
  # a single group would only move the sinks one buffer further down. Each
  # round did that on clock_fanout10530, and the previous-line SRAM ended
  # five buffers down, 0.93 ns after the register mean.
  if {[llength $sinks] <= $limit} {
    puts "eco: clock net of $pin_name kept, fanout $fanout over $limit with [llength $sinks] sinks besides diodes"
    continue
  }
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $clock_master eco${round}_clock_$clock_splits]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block eco${round}_clock_net_$clock_splits]
    $branch setSigType [$net getSigType]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm $clock_pins(INPUT)] connect $net
    [$buffer findITerm $clock_pins(OUTPUT)] connect $branch
    incr clock_splits
  }
  puts "eco: clock net of $pin_name split, fanout $fanout over $limit"
}
puts "eco: $clock_splits clock buffers added"

# Repair slew, capacitance and fanout
repair_with_room {repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose}
puts "eco: design repaired"

# Repair setup and hold
# Setup repair removes no buffers: removing one on the routed top stopped
# the incremental router in every round (GRT-0703, a pin without a route
# segment), and without buffer removal the same round ran to the end
# (run eco_balance).
if {$::env(ECO_SETUP_REPAIR)} {
  repair_with_room {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose}
} else {
  puts "eco: setup repair left out in this round"
}
repair_with_room {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose}
puts "eco: timing repaired"

# Keep a diode beside every block pin
# The rule of the global route applies again. A block input, and every
# gate that a block output drives, needs a diode on its net within
# diode_reach. Repair can move a pin onto a new net, which then gets a
# diode of its own. A diode of an earlier round counts wherever it stands,
# because legalization can move it past the reach, out of a lane's halo,
# and a second one would land there too.
set targets [block_diode_targets]
set diodes 0
foreach target $targets {
  set box [$target getBBox]
  set covered 0
  foreach other [[$target getNet] getITerms] {
    if {[[$other getInst] getMaster] ne $antenna_master} {
      continue
    }
    lassign [[$other getInst] getLocation] x y
    if {[regexp {^eco\d+_diode_} [[$other getInst] getName]]
        || (abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0 <= $diode_reach} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  place_diode $target eco${round}_diode_$diodes
  incr diodes
}
global_connect
puts "eco: [llength $targets] block pins need a diode, $diodes added"

# Name the new cells by the round
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    incr added
    # Keep the module path in front of the new name. A lane cell named
    # eco1_fit/rebuffer1 would stand in a module eco1_fit that does not
    # exist, and its parasitics were lost when the next round read them.
    regexp {^(.*/)?([^/]*)$} $name -> path leaf
    if {![regexp {^eco\d+_} $leaf]} {
      $inst rename ${path}eco${round}_$leaf
    }
  } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $old_cells] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

# Stop when repair changes nothing
if {$added == 0 && $resized == 0 && $removed == 0 && ![llength $open_before]} {
  global_route {*}$::global_route_flags -end_incremental
  puts "eco: round $round gains nothing, stopping"
  dict set status row [list $round $figures 0 0 0 0 [expr {[clock seconds] - $started}]]
  save_eco $status
  exit
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name]
      && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$legalize_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $locked] cells held in place"

# Report the repair before routing
file delete $build_dir/reports/9_eco_round${round}_repaired.rpt
report_corners 9_eco_round${round}_repaired
puts [format "eco: repaired with %d slew, %d capacitance and %d fanout misses" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Remove the wires of the changed nets
# A net is routed again when its pins changed or a cell on it was added,
# resized or moved. The other wires stay as they are.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]
      || [dict get $old_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set changed {}
foreach net [routed_nets] {
  set name [$net getName]
  set rewire [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]
    || [$net getWire] eq "NULL"}]
  foreach iterm [$net getITerms] {
    if {$rewire} {
      break
    }
    set rewire [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$rewire} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[llength $open_before]} {
  reroute_nets $open_before
}
puts "eco: wires of [llength $changed] changed nets removed"

# Route the changed nets globally
global_route {*}$::global_route_flags -end_incremental -congestion_report_file $build_dir/reports/9_eco_congestion.rpt
set unguided {}
foreach net $changed {
  if {![llength [$net getGuides]]} {
    lappend unguided $net
  }
}
if {[llength $unguided]} {
  puts "eco: [llength $unguided] changed nets without guides, routing them globally again"
  global_route -start_incremental
  reroute_nets $unguided
  global_route {*}$::global_route_flags -end_incremental
}
puts "eco: global routes of [llength $changed] nets updated"

# Route in detail
puts "eco: routing $lowest to $highest"
dict set status markers [close_open_nets [route_round]]

# Close the opens before the next session reads them
close_extracted_opens
set markers [dict get $status markers]
dict set status row [list $round $figures $added $resized [llength $changed] $markers [expr {[clock seconds] - $started}]]
puts "eco: [format_row [dict get $status row]]"

# Save the round
# The next session judges it and repairs again or saves it.
write_db $build_dir/9_eco_round$round.odb
puts "eco: wrote $build_dir/9_eco_round$round.odb"
write_status $status
