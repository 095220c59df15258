# Timing ECO on the routed design

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_clocked_stage 9_route.odb
lassign [set_layers_from_block] lowest highest
set block [ord::get_db_block]

# Extract in a session of its own
# extract_parasitics leaves wires that the router rejects (DRT-1010 on
# non-orthogonal wires), so a second OpenROAD extracts the routed database.
set start_spef $build_dir/9_eco_start.spef
set extract_script $build_dir/9_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $build_dir/9_route.odb"
puts $channel "define_process_corner -ext_model_index 0 nominal"
puts $channel "extract_parasitics -ext_model_file $rcx_rules"
puts $channel "write_spef $start_spef"
close $channel
exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) $extract_script \
  > $build_dir/logs/9_eco_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
puts "flow: parasitics from $start_spef"
report_corners 9_eco_start
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/9_eco_start.rpt
puts [format "eco: start with %d slew, %d capacitance and %d fanout misses" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Record the masters before the repair
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

set antenna_master [[ord::get_db] findMaster $antenna_cell]

# Estimate the changed nets from their placement
# Repair keeps the extracted values of the nets that it leaves alone. An
# estimate of every net followed by the SPEF stops repair with EST-0104, so
# only the source of new estimates is set.
remove_fillers
est::set_parasitics_src placement

# Pull in the late registers
# The tree builder taps registers off its chains of delay buffers, and a few
# hang far down a chain, up to 1.3 ns after the register mean, which breaks
# the port skew. Each register later than clock_late_limit after the mean
# moves up its chain one buffer at a time while it stays late.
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
# The router stops on a driver without loads (DRT-0222), so a chain buffer
# whose every register moved up is removed, and so on up the chain.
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
# repair_design leaves clock nets alone. Their sinks are shared out, nearest
# in x together, among new buffers at the limit, which delays those
# registers by one buffer before timing repair sees them. The buffers are
# made in the database, because insert_buffer stops on the mix of extracted
# and estimated parasitics (EST-0104).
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
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $clock_master eco_clock_$clock_splits]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block eco_clock_net_$clock_splits]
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
repair_with_room {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose}
repair_with_room {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose}
puts "eco: timing repaired"

# Time the resets' removal as shift does
# Shift mode reaches every flop from rst_n and presetn, and their removal
# checks fail there, while the flow constraints drop the hold checks of
# both ports. Restoring those checks times the same paths as shift, since
# the flow leaves test_mode and scan_en free.
unset_path_exceptions -hold -from [get_ports $reset_ports]
report_checks -from [get_ports $reset_ports] -path_delay min -corner fast -format end -group_path_count 5
repair_with_room {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose}
puts "eco: reset removal repaired"

# Keep a diode beside every block pin
# The rule of the global route applies again. A block input, and every gate
# that a block output drives, needs a diode on its net within diode_reach.
# Repair can move a pin onto a new net, which then gets a diode of its own.
set targets [block_diode_targets]
set added 0
foreach target $targets {
  set box [$target getBBox]
  set covered 0
  foreach other [[$target getNet] getITerms] {
    if {[[$other getInst] getMaster] ne $antenna_master} {
      continue
    }
    lassign [[$other getInst] getLocation] x y
    if {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0 <= $diode_reach} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  place_diode $target eco_diode_$added
  incr added
}
global_connect
puts "eco: [llength $targets] block pins need a diode, $added added"

# Name the new cells by the stage
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name] && ![string match eco_* $name]} {
    $inst rename eco_[$inst getName]
    incr renamed
  }
}
puts "eco: $renamed new cells"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
      && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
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
report_corners 9_eco_repaired
puts [format "eco: repaired with %d slew, %d capacitance and %d fanout misses" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Route globally afresh
# An incremental global route left 540 new nets without guides, which the
# detailed router then left open without a marker. Every signal wire is
# therefore removed, and the whole design is routed again from new guides.
set rewired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: wires of $rewired nets removed"
set_route_adjustments
pin_access
route_and_count_overflow $build_dir/reports/9_eco_congestion.rpt

# Route in detail
puts "eco: routing $lowest to $highest"
set markers [route_in_detail 9_eco]

save_routed_stage 9_eco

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
foreach {count kind} [list [sta::max_slew_violation_count] slew [sta::max_capacitance_violation_count] capacitance \
    [sta::max_fanout_violation_count] fanout $markers "routing violations"] {
  if {$count > 0} {
    lappend misses "$count $kind"
  }
}
if {[llength $misses]} {
  puts "eco: WARNING left after the ECO: [join $misses {, }]"
} else {
  puts "eco: setup and hold met at both corners, no electrical misses, no routing violations"
}
