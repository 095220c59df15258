# Timing round of the thin-wall count patch

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source eco/routing.tcl
set round $::env(ECO_ROUND)
set step $::env(ECO_STEP)
set input_stage [expr {$round == 1 ? "9_thin_routed" : "9_thin_round[expr {$round - 1}]"}]
set input $input_stage.odb
open_clocked_stage $input
lassign [set_layers_from_block] lowest highest
set block [ord::get_db_block]
set prefix $eco_prefix

# Time the resets' removal as shift does
# The flow constraints drop the hold checks of both reset ports, and shift
# mode times the same paths, so they are restored here as in the release
# ECO.
unset_path_exceptions -hold -from [get_ports $reset_ports]

# Report the figures of a round
proc round_figures {} {
  set figures [dict create \
    setup_wns [expr {min([sta::worst_slack -corner slow -max], [sta::worst_slack -corner fast -max])}] \
    setup_tns [expr {[sta::total_negative_slack -corner slow -max] + [sta::total_negative_slack -corner fast -max]}] \
    hold_wns [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}] \
    hold_tns [expr {[sta::total_negative_slack -corner slow -min] + [sta::total_negative_slack -corner fast -min]}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  return $figures
}

# Measure the round's input on its extraction
# The extraction runs in a session of its own, because the router rejects
# wires that an extraction in the same session leaves (DRT-1010).
if {$step eq "measure"} {
  extract_and_annotate $build_dir/9_thin_round$round.spef
  file delete $build_dir/reports/9_thin_round$round.rpt
  report_corners 9_thin_round$round
  set figures [round_figures]
  check_antennas -report_file $build_dir/reports/9_thin_round${round}_input_antennas.rpt
  dict set figures antennas [llength [antenna_pins $build_dir/reports/9_thin_round${round}_input_antennas.rpt]]
  set channel [open $build_dir/reports/9_thin_round$round.figures w]
  puts $channel $figures
  close $channel
  puts [format "eco: round %d starts at setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d slew, %d capacitance and %d fanout misses, %d antenna pins" \
    $round [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
    [dict get $figures hold_tns] [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
    [dict get $figures antennas]]
  exit
}

# Read the extraction of the input
foreach corner {slow fast} {
  read_spef -corner $corner [corner_spef $build_dir/9_thin_round$round.spef $corner]
}
est::set_parasitics_src placement

# Record every release cell
# Repair may resize only the new cells and may add buffers. A release cell
# takes its master back after repair and is locked in legalization, so it
# keeps both through every round.
set channel [open $build_dir/reports/9_thin_release_cells.txt]
set release_names [split [string trim [read $channel]] \n]
close $channel
set release_cells [dict create]
foreach name $release_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: release cell $name is gone"
  }
  dict set release_cells $name [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep a release cell's new size only where it fits in place
# A release cell may be resized in place, never moved. Repair resizes
# drivers whose loads grew, and giving all of them their masters back, as
# the patch stage does, undid the first round's setup repair. A resized
# release cell keeps its size where its new outline stays in the core and
# overlaps no other release cell or block, since those stay where they are
# and the new cells are legalized around them; any other takes its master
# back.
proc keep_resizes_in_place {release_cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
      lappend fixed $inst
    }
  }
  set kept 0
  set restored 0
  dict for {name record} $release_cells {
    set inst [$block findInst $name]
    set master [lindex $record 0]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
      continue
    }
    set box [$inst getBBox]
    set fits [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    foreach other $fixed {
      if {!$fits} {
        break
      }
      if {$other eq $inst} {
        continue
      }
      set area [$other getBBox]
      if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax]
          && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
        set fits 0
      }
    }
    if {$fits} {
      incr kept
      continue
    }
    if {![$inst swapMaster [$db findMaster $master]]} {
      error "eco: release cell $name can't take its master $master back"
    }
    incr restored
  }
  puts "eco: $kept release cells resized in place, $restored took their masters back for want of room"
}

# Record the nets before repair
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
set old_nets [dict create]
set old_cells [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep the new loads within the fanout limit
# A new cell took each leaf from the buffered copy nearest it. A release
# net that the new loads take over the fanout limit of 8 (antenna diodes
# aside, as sign-off counts) would fail sign-off's electrical check, so a
# new cell's input on such a net goes to the nearest other net of the same
# release buffer tree with room; a port's own net takes none. On the
# eighth build's route no net was over.
set fanout_limit 8
proc is_release {inst} {
  return [dict exists $::release_cells [$inst getName]]
}
proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      incr count
    }
  }
  return $count
}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[is_release $inst] && ([regexp {^sg13g2_buf_\d+$} $master] || [string match sg13g2_dlygate* $master])}]
}
proc repeater_tree {net} {
  set root $net
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set root $input
  }
  set tree [list $root]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $tree} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [inst_center [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
set moved_loads 0
set full_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [signal_loads $net] <= $fanout_limit} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[signal_loads $net] <= $fanout_limit} {
      break
    }
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_release $inst] || [[$inst getMaster] getName] eq $antenna_cell} {
      continue
    }
    set point [inst_center $inst]
    set best NULL
    foreach copy [repeater_tree $net] {
      if {$copy eq $net || [llength [$copy getBTerms]] || [signal_loads $copy] >= $fanout_limit} {
        continue
      }
      lassign [net_point $copy] x y
      set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "NULL" || $gap < $best_gap} {
        set best $copy
        set best_gap $gap
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_loads
  }
  if {[signal_loads $net] > $fanout_limit} {
    lappend full_nets [$net getName]
  }
}
puts "eco: $moved_loads new loads moved to a copy with room; nets still over $fanout_limit loads: [llength $full_nets] ([join $full_nets { }])"

# Allow for the route at the patch's endpoints
# Repair reads the nets it changes on placement estimates. In the eighth
# build, the first round's repair left the read data paths at +0.069 ns on
# them, and the route that followed read -0.284 ns, 0.35 ns less. While
# repair runs, the clock pins of the new sequential cells, and of every
# release register or gate with an input driven by a new cell, take the
# setup uncertainty of the top's flow constraints plus route_allowance, so
# repair aims that much higher on the patch's paths alone; the release's
# own paths keep their margin. The hold uncertainty is set again with it,
# since a pin's uncertainty replaces its clock's. The allowance is taken
# off before the round's route.
set route_allowance 0.35
set flow_uncertainty {clk {0.221 0.05} pclk {0.6 0.05}}
set allowance_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(s?df|s?lgcp)} $master] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set patched [expr {![is_release $inst]}]
  foreach iterm [$inst getITerms] {
    if {$patched} {
      break
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL"} {
      set driver [$net getFirstOutput]
      set patched [expr {$driver ne "NULL" && ![is_release [$driver getInst]]}]
    }
  }
  if {$patched} {
    lappend allowance_pins [$inst getName]/CLK
  }
}
set check_pin [lsearch -inline -glob [lmap pin $allowance_pins {
  expr {[string match sg13g2_*df* [[[$block findInst [file dirname $pin]] getMaster] getName]] ? $pin : [continue]}
}] *]
if {$check_pin eq ""} {
  error "eco: no register among the patch's clock pins"
}
set check_before [get_property [get_pins [regsub {/CLK$} $check_pin /D]] slack_max]
foreach pin $allowance_pins {
  set clocks [get_property [get_pins $pin] clocks]
  if {[llength $clocks] != 1 || ![dict exists $flow_uncertainty [get_name [lindex $clocks 0]]]} {
    error "eco: $pin is clocked by [llength $clocks] clocks ([lmap clock $clocks {get_name $clock}])"
  }
  lassign [dict get $flow_uncertainty [get_name [lindex $clocks 0]]] setup hold
  set_clock_uncertainty -setup [expr {$setup + $route_allowance}] [get_pins $pin]
  set_clock_uncertainty -hold $hold [get_pins $pin]
}
set check_after [get_property [get_pins [regsub {/CLK$} $check_pin /D]] slack_max]
if {[string is double -strict $check_before] && abs($check_before - $check_after - $route_allowance) > 0.001} {
  error "eco: the allowance moved the slack at $check_pin by [expr {$check_before - $check_after}] ns, not $route_allowance ns"
}
puts "eco: [llength $allowance_pins] clock pins of the patch repaired with $route_allowance ns more setup uncertainty"

# Repair
# Repair's fanout count takes antenna diodes as loads, which sign-off's
# fanout limit sets aside, and in the eighth build's first round each of
# its 10 fanout misses was such a net: the fanout buffer it put on a
# scan_en net of the release with 2 loads and 7 diodes cost 0.55 ns, and 5
# release scan enables came 0.25 ns over their 7.35 ns max delay. The
# diodes of a net that is within the limit without them are taken off for
# repair_design and put back after it.
remove_fillers
set_eco_route_adjustments
set diodes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [signal_loads $net]
  set all [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if {$all > $fanout_limit && $loads <= $fanout_limit} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        lappend diodes $iterm $net
        $iterm disconnect
      }
    }
  }
}
puts "eco: [expr {[llength $diodes] / 2}] antenna diodes off their nets for repair_design"
repair_with_room {repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose}
foreach {iterm net} $diodes {
  $iterm connect $net
}
repair_with_room {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose}
repair_with_room {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose}
keep_resizes_in_place $release_cells
foreach pin $allowance_pins {
  unset_clock_uncertainty -setup -hold [get_pins $pin]
}

# Name the repair's cells by the round
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    $inst rename ${prefix}r${round}_$name
    incr added
  } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: round $round added $added cells and resized $resized cells"

# Legalize the new cells around the locked release cells
legalize_new_cells
check_placement -verbose

# Check the release cells
# Each keeps its place, and its size changed only where it fit in place.
dict for {name record} $release_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $record 1]} {
    error "eco: release cell $name moved or went in round $round"
  }
}

# Put antenna diodes where the input breaks a rule
place_antenna_diodes 9_thin_round${round}_input

# Nets of the input to route again
# The router's markers name nets, and the round's extraction found the
# open ones (rounds.py).
set again [dict create]
set channel [open $build_dir/reports/$input_stage.markers]
set names [lindex [regexp -inline -line {^nets (.*)$} [read $channel]] 1]
close $channel
set channel [open $build_dir/reports/9_thin_round$round.opens]
set names [concat [lindex $names 0] [split [string trim [read $channel]] \n]]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name to route again is not in the database"
  }
  dict set again $name $net
}
puts "eco: [dict size $again] nets of the input routed again ([join [dict keys $again] { }])"

# Remove the wires of the changed nets
# A net is routed again when its pins changed, a cell on it was added,
# resized or moved, or it is one of the nets above.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set rewire [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]
    || [dict exists $again $name]}]
  foreach iterm [$net getITerms] {
    if {$rewire} {
      break
    }
    set inst [$iterm getInst]
    set rewire [expr {![dict exists $old_cells [$inst getName]]
      || [dict get $old_cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
  }
  if {$rewire} {
    lappend changed $net
  }
}
start_changed_route $changed
puts "eco: wires of [llength $changed] changed nets removed"

# Route the changed nets
# No congestion report is asked for: at the end of an incremental route the
# router wrote it into the project's root, named after the script's next
# line.
global_route {*}$global_route_flags -end_incremental
check_guides $changed
puts "eco: routing $lowest to $highest"
route_until_clean 9_thin_round$round
# Name the router's antenna diodes as new cells
name_new_cells $release_cells $prefix

write_db $build_dir/9_thin_round$round.odb
puts "eco: wrote $build_dir/9_thin_round$round.odb"
