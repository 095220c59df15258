# Flops behind clock gates

set lane_path [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : "build/fit_lane/6_final.odb"}]
set top_path [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/karlo_tfm/6_final.odb"}]
set share_min [expr {[info exists ::env(GATE_SHARE_MIN)] ? $::env(GATE_SHARE_MIN) : 90.0}]
set top_share_min [expr {[info exists ::env(TOP_SHARE_MIN)] ? $::env(TOP_SHARE_MIN) : ""}]
set lane_master fit_lane
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "gates: pass  $message"
  } else {
    puts "gates: FAIL  $message"
    incr ::failures
  }
}

# Sort the cells by their Liberty groups
# Flops and latches are told apart by their ff and latch groups, and the
# integrated clock gates by their clock_gating_integrated_cell attribute,
# because OpenSTA reports a latch's enable as a register clock too.
set channel [open $stdcell_lib]
set liberty [read $channel]
close $channel
set flop_cells {}
set latch_cells {}
set gate_cells {}
set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} $liberty]
set count [expr {[llength $starts] / 2}]
for {set index 0} {$index < $count} {incr index} {
  set first [lindex $starts [expr {2 * $index}] 0]
  set name [string range $liberty {*}[lindex $starts [expr {2 * $index + 1}]]]
  set last [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] - 1 : "end"}]
  set body [string range $liberty $first $last]
  if {[regexp {clock_gating_integrated_cell} $body]} {
    lappend gate_cells $name
  } elseif {[regexp {\n\s*ff\s*\(} $body]} {
    lappend flop_cells $name
  } elseif {[regexp {\n\s*latch\s*\(} $body]} {
    lappend latch_cells $name
  }
}
puts "gates: [llength $flop_cells] flop, [llength $latch_cells] latch and [llength $gate_cells] clock gate cells in the Liberty"
if {![llength $flop_cells] || ![llength $gate_cells]} {
  puts "gates: FAIL the Liberty parse found no flops or no clock gates"
  exit 1
}

# Find buffers and inverters
read_liberty $stdcell_lib
set pass_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    lappend pass_cells [get_property $cell name]
  }
}

# Read both levels
proc open_level {path} {
  if {![file exists $path]} {
    puts "gates: FAIL no database $path"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  puts "gates: read $path ([llength [$block getInsts]] instances)"
  return $block
}

set lane_block [open_level $lane_path]
set top_block [open_level $top_path]

# Tell whether a net is tied high
proc tied_high {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Trace a clock pin back to its root
# Returns the root port (or the cell where the trace stops), whether a
# working clock gate was passed, and the gates that were passed with an
# enable tied high.
proc trace_clock {iterm} {
  set gated 0
  set open_gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list "unconnected" $gated $open_gates]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [list port [$bterm getName]] $gated $open_gates]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list [list undriven [$net getName]] $gated $open_gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::pass_cells} {
      set input ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      set net [$input getNet]
    } elseif {$master in $::gate_cells} {
      set enable_high 0
      foreach pin {GATE SCE} {
        set enable [$inst findITerm $pin]
        if {$enable ne "NULL" && [tied_high [$enable getNet]]} {
          set enable_high 1
        }
      }
      if {$enable_high} {
        lappend open_gates [$inst getName]
      } else {
        set gated 1
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [list logic "[$inst getName] ($master)"] $gated $open_gates]
    }
  }
  return [list [list loop [$net getName]] $gated $open_gates]
}

# Name a flop's group by the register that it holds
proc flop_group {inst} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set name [[$iterm getNet] getName]
      break
    }
  }
  regsub {\\?\[[0-9]+\\?\]$} $name {} name
  return $name
}

# Count the flops of one level
# Returns a dictionary keyed by the clock root, with the gated and total
# counts under each, and prints the gates found tied open.
proc count_level {block label} {
  set counts [dict create]
  set open_gates [dict create]
  set ungated [dict create]
  set latches 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::latch_cells} {
      incr latches
      continue
    }
    if {$master ni $::flop_cells} {
      continue
    }
    lassign [trace_clock [$inst findITerm CLK]] root gated tied
    dict incr counts [list $root total]
    if {$gated} {
      dict incr counts [list $root gated]
    } else {
      dict incr ungated [flop_group $inst]
    }
    foreach name $tied {
      dict set open_gates $name 1
    }
  }
  if {$latches} {
    puts "gates: $label has $latches latches outside clock gates, not counted"
  }
  foreach name [dict keys $open_gates] {
    puts "gates: $label clock gate $name has an enable tied high and gates nothing"
  }
  foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ungated] 0 23] {
    puts [format "gates: %-9s ungated %5d %s" $label $count $group]
  }
  set result [dict create]
  dict for {key count} $counts {
    lassign $key root kind
    dict set result $root $kind $count
  }
  return $result
}

# Print each clock root's share of gated flops
proc print_share {label counts} {
  set gated 0
  set total 0
  dict for {root numbers} $counts {
    set root_gated [expr {[dict exists $numbers gated] ? [dict get $numbers gated] : 0}]
    set root_total [dict get $numbers total]
    incr gated $root_gated
    incr total $root_total
    puts [format "gates: %-9s %-38s %7d of %7d flops gated" $label [join $root] $root_gated $root_total]
    if {[lindex $root 0] ne "port"} {
      puts "gates: $label has flops whose clock comes from no port, through [join $root]"
    }
  }
  return [list $gated $total]
}

# Count each level on its own
puts "gates: tracing the lane"
set lane_counts [count_level $lane_block $lane_master]
lassign [print_share $lane_master $lane_counts] lane_gated lane_total
puts "gates: tracing the top"
set top_counts [count_level $top_block karlo_tfm]
lassign [print_share karlo_tfm $top_counts] top_gated top_total

# Combine the flat design
# A lane flop counts as gated at the flat level when either its own path or
# the top's path to that lane's clock pin passes a working clock gate.
set flat_gated $top_gated
set flat_total $top_total
set lanes 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  incr lanes
  set lane_name [$inst getName]
  dict for {root numbers} $lane_counts {
    set root_gated [expr {[dict exists $numbers gated] ? [dict get $numbers gated] : 0}]
    set root_total [dict get $numbers total]
    if {[lindex $root 0] ne "port"} {
      incr flat_gated $root_gated
      incr flat_total $root_total
      continue
    }
    set pin [$inst findITerm [lindex $root 1]]
    if {$pin eq "NULL"} {
      puts "gates: $lane_name has no pin [lindex $root 1]"
      incr flat_total $root_total
      continue
    }
    lassign [trace_clock $pin] top_root top_gated_path tied
    foreach name $tied {
      puts "gates: karlo_tfm clock gate $name has an enable tied high and gates nothing"
    }
    set copy_gated [expr {$top_gated_path ? $root_total : $root_gated}]
    puts [format "gates: %-9s %-38s %7d of %7d flops gated (%s from [join $top_root]%s)" \
      flat "$lane_name/[lindex $root 1]" $copy_gated $root_total $lane_master \
      [expr {$top_gated_path ? ", behind a top gate" : ", no top gate"}]]
    incr flat_gated $copy_gated
    incr flat_total $root_total
  }
}
verdict [expr {$lanes > 0}] "$lanes instances of $lane_master in the top"

# Judge the flat design
# The target counts the engine's flops, so it binds the flat design. Each
# level's own share is printed for its owner.
foreach {label gated total} [list $lane_master $lane_gated $lane_total karlo_tfm $top_gated $top_total] {
  if {$total == 0} {
    verdict 0 "$label has no flops"
    continue
  }
  puts [format "gates: info  %-9s %6.2f%% of %d flops behind its own clock gates" $label [expr {100.0 * $gated / $total}] $total]
}
set share [expr {$flat_total ? 100.0 * $flat_gated / $flat_total : 0.0}]
verdict [expr {$flat_total > 0 && $share >= $share_min}] \
  [format "flat      %6.2f%% of %d flops behind clock gates, at least %.1f%%" $share $flat_total $share_min]

# Hold the top's own share to a floor
# An ECO adds flops to the top only, and a few ungated ones there barely
# move the flat share, so the top's own share is judged as well when a
# floor is given.
if {$top_share_min ne ""} {
  set top_share [expr {$top_total ? 100.0 * $top_gated / $top_total : 0.0}]
  verdict [expr {$top_total > 0 && $top_share >= $top_share_min}] \
    [format "karlo_tfm %6.2f%% of %d flops behind its own clock gates, at least %.2f%%" $top_share $top_total $top_share_min]
}

if {$failures} {
  puts "gates: FAIL ($failures failures)"
  exit 1
}
puts "gates: PASS"
