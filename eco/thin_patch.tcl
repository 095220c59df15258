# Thin-wall count patch on the routed release 1.0 top

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source eco/routing.tcl
source $::env(ECO_PATCH)
open_clocked_stage start.odb
set block [ord::get_db_block]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set prefix $eco_prefix

# Record the release cells and nets
set release_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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
set release_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set release_nets [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $release_cells] release cells, [dict size $release_nets] release nets"

# Clear the rows for the new cells
remove_fillers

# Set the routing layers and their adjustments
# Setting them reads the database into the router, which is done before
# the first edit.
lassign [set_layers_from_block] lowest highest
set_eco_route_adjustments

# Classify the cells
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}
proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|s?lgcp|dl)} $master]}]
}
proc is_gate {inst} {
  return [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Loads of a net, antenna diodes counted
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Where a net is driven from
proc driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Nets that carry a net's value through release buffers
# Only release buffers count. A copied cone holds buffers of its own, and
# taking a new buffer's output as a copy of its input closed 31 loops in
# run eco_patch. The release's hold delay cells count too: the only load
# of some APB input ports is one.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]])
          && [dict exists $::release_cells [$inst getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

# The copy of a net driven nearest a point
# A port's own net takes no new load where the release buffers the port:
# sign-off's electrical check fails a port that meets logic with no buffer
# between, and the fifth build of run eco_patch tied new cells to 11 APB
# input ports so.
proc nearest_copy {net point} {
  set copies [buffered_copies $net]
  if {[llength [$net getBTerms]] && [llength $copies] > 1} {
    set copies [lrange $copies 1 end]
  }
  set best [lindex $copies 0]
  set best_distance [distance [driver_point $best] $point]
  foreach copy [lrange $copies 1 end] {
    set gap [distance [driver_point $copy] $point]
    if {$gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  return $best
}

# Find the release net of a leaf
proc leaf_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    register {
      set inst [$::block findInst $name]
      set output Q
    }
    gate {
      set inst [$::block findInst $name]
      set output GCLK
    }
    macro {
      set inst [$::block findInst $name]
      set output $pin
    }
    net {
      # The database escapes the brackets of a bus bit that is no port.
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: no release net $name"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    default {
      error "eco: leaf $reference is not in the release"
    }
  }
  if {$inst eq "NULL"} {
    error "eco: no release cell $name for leaf $reference"
  }
  return [[$inst findITerm $output] getNet]
}

# Make the new cells
# Synthesis gives plain flops, so each takes the release's scan master.
set leaves [dict create]
foreach entry $patch_leaves {
  lassign $entry net reference
  dict set leaves $net $reference
}
set new_cells [dict create]
set kinds [dict create]
foreach entry $patch_cells {
  lassign $entry kind name master pins
  if {$kind eq "register"} {
    if {![regsub {^sg13g2_dfrbpq_(\d+)$} $master {sg13g2_sdfrbpq_\1} master]} {
      error "eco: no scan master for $master of $name"
    }
  }
  set cell_name $prefix[string trim $name _]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
  if {$inst eq "NULL"} {
    error "eco: $cell_name can't be made"
  }
  dict set new_cells $name $inst
  dict set kinds $name $kind
}
puts "eco: [dict size $new_cells] cells made"

# Make the nets that new cells drive
# A new register's output net takes the register's name.
set nets [dict create]
foreach entry $patch_cells {
  lassign $entry kind name master pins
  set inst [dict get $new_cells $name]
  foreach {pin net} $pins {
    if {![[$inst findITerm $pin] isOutputSignal]} {
      continue
    }
    set net_name [expr {$kind eq "register" ? $net : "$prefix[string trim $net _]"}]
    if {[$block findNet $net_name] ne "NULL"} {
      error "eco: net $net_name is in the release"
    }
    dict set nets $net [odb::dbNet_create $block $net_name]
  }
}

# Find the net of a patch net
proc patch_net {net} {
  if {[dict exists $::nets $net]} {
    return [dict get $::nets $net]
  }
  if {[dict exists $::leaves $net]} {
    return [leaf_net [dict get $::leaves $net]]
  }
  error "eco: patch net $net is neither made nor a leaf"
}

# Connect the data pins
# Clock pins and the gates' test enables are joined later, to the tree and
# to scan_en.
foreach entry $patch_cells {
  lassign $entry kind name master pins
  set inst [dict get $new_cells $name]
  foreach {pin net} $pins {
    if {$pin eq "CLK" || ($kind eq "gate" && $pin eq "SCE")} {
      continue
    }
    [$inst findITerm $pin] connect [patch_net $net]
  }
}

# Move the changed release pins to the new cones
set old_nets {}
foreach entry $patch_sinks {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no release cell $name for a changed pin"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  lappend old_nets $old_net
  $iterm disconnect
  $iterm connect [patch_net $net]

  # Move the enables of the gate's copies too
  # A copy of a clock gate that shares its enable net would keep the old
  # enable. Sign-off's equiv found 11 APB read data registers differing on
  # the route of run eco_patch, and such a copy is one possible cause that
  # was not confirmed.
  if {[is_gate $inst]} {
    foreach other [$old_net getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] eq $pin && [is_gate [$other getInst]]} {
        puts "eco: clone [[$other getInst] getName] of clock gate $name takes the new enable"
        $other disconnect
        $other connect [patch_net $net]
      }
    }
  }
}
puts "eco: [llength $patch_sinks] release pins moved to new cones"

# Remove the replaced cones
# A release cell goes once none of its outputs has a load besides antenna
# diodes. Registers, clock gates and macros stay.
set removed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[lsearch -exact $old_nets $net] >= 0 || [llength [$net getBTerms]]} {
    continue
  }
  set diodes {}
  set loaded 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] getMaster] eq $antenna_master} {
      lappend diodes [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  set driver [$net getFirstOutput]
  if {$loaded || $driver eq "NULL" || [is_sequential [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] release cells of the replaced cones removed"

# Spread cells to the release's placement density
# The mean of a cell's connections puts cells on top of each other, and the
# legalizer then packs them into the nearest free sites: in the seventh
# build, 53 new cells filled a 40 um square to 99%, and its detailed route
# still held 22 violations after 17 iterations of 4.5 minutes each on one
# thread (where they lay was not read). Each cell
# given here keeps its point if the 30 um bin there stays at or below the
# top's placement density (place_density of the floorplan) with it, and
# otherwise goes to the centre of the nearest bin with room (the point of
# that bin nearest its own piled the cells up on the bin's edge, and the
# legalizer pushed them back into full bins). Bins under a macro or lane
# count as full.
set spread_bin 30000
proc bin_areas {skip} {
  set areas [dict create]
  set die [[ord::get_db_block] getDieArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip $inst] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      for {set x [expr {[$box xMin] / $::spread_bin}]} {$x <= ([$box xMax] - 1) / $::spread_bin} {incr x} {
        for {set y [expr {[$box yMin] / $::spread_bin}]} {$y <= ([$box yMax] - 1) / $::spread_bin} {incr y} {
          dict set areas $x,$y 1e30
        }
      }
      continue
    }
    set key [expr {[$box xMin] / $::spread_bin}],[expr {[$box yMin] / $::spread_bin}]
    set area [expr {double(([$box xMax] - [$box xMin])) * ([$box yMax] - [$box yMin])}]
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  }
  return $areas
}
proc spread_cells {points} {
  set areas [bin_areas $points]
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set bins_x [expr {[$core xMax] / $::spread_bin}]
  set bins_y [expr {[$core yMax] / $::spread_bin}]
  set room [expr {$::place_density * $::spread_bin * $::spread_bin}]
  set spread 0
  dict for {inst point} $points {
    lassign $point x y
    set box [$inst getBBox]
    set area [expr {double(([$box xMax] - [$box xMin])) * ([$box yMax] - [$box yMin])}]
    set bin_x [expr {min(max(int($x) / $::spread_bin, [$core xMin] / $::spread_bin), $bins_x)}]
    set bin_y [expr {min(max(int($y) / $::spread_bin, [$core yMin] / $::spread_bin), $bins_y)}]
    set found ""
    for {set ring 0} {$ring < 40 && $found eq ""} {incr ring} {
      set best_gap 0
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
          set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
          if {$bin_x + $dx < 0 || $bin_y + $dy < 0 || $bin_x + $dx > $bins_x || $bin_y + $dy > $bins_y} {
            continue
          }
          set used [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
          if {$used + $area > $room} {
            continue
          }
          set low_x [expr {($bin_x + $dx) * $::spread_bin}]
          set low_y [expr {($bin_y + $dy) * $::spread_bin}]
          if {$ring == 0} {
            set near_x $x
            set near_y $y
          } else {
            set near_x [expr {$low_x + $::spread_bin / 2}]
            set near_y [expr {$low_y + $::spread_bin / 2}]
          }
          set gap [expr {abs($near_x - $x) + abs($near_y - $y)}]
          if {$found eq "" || $gap < $best_gap} {
            set found [list $key $near_x $near_y]
            set best_gap $gap
          }
        }
      }
    }
    if {$found eq ""} {
      error "eco: no bin with room within 40 bins of [$inst getName]"
    }
    lassign $found key near_x near_y
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
    if {$near_x != $x || $near_y != $y} {
      incr spread
    }
    $inst setLocation [expr {int($near_x) - ([$box xMax] - [$box xMin]) / 2}] [expr {int($near_y) - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
  }
  puts "eco: $spread of [dict size $points] cells moved to bins with room"
}

# Place the new cells
# Each cell goes to the mean of the cells it connects to, repeated until
# the new cells settle, and legalization then moves only the new cells.
set points [dict create]
foreach name [dict keys $new_cells] {
  set inst [dict get $new_cells $name]
  set fixed {}
  set free {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $release_cells [$cell getName]]} {
        lappend fixed [center $cell]
      } else {
        lappend free $cell
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [$box xMin] [$box yMin]]
    }
  }
  dict set points $name [list $fixed $free]
}
set all_fixed [concat {*}[lmap name [dict keys $points] {lindex [dict get $points $name] 0}]]
set start_x [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 0}]] / [llength $all_fixed]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 1}]] / [llength $all_fixed]}]
set where [dict create]
foreach name [dict keys $new_cells] {
  dict set where [dict get $new_cells $name] [list $start_x $start_y]
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach name [dict keys $new_cells] {
    lassign [dict get $points $name] fixed free
    set neighbours [concat $fixed [lmap cell $free {dict get $where $cell}]]
    if {![llength $neighbours]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $neighbours {lindex $point 0}]] / [llength $neighbours]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $neighbours {lindex $point 1}]] / [llength $neighbours]}]
    dict set where [dict get $new_cells $name] [list $x $y]
  }
}
spread_cells $where
legalize_new_cells
puts "eco: new cells placed"

# Take each leaf from its nearest buffered copy
set moved 0
foreach name [dict keys $new_cells] {
  set inst [dict get $new_cells $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $release_nets [$net getName]]} {
      continue
    }
    set copy [nearest_copy $net [center $inst]]
    if {$copy ne $net} {
      $iterm disconnect
      $iterm connect $copy
      incr moved
    }
  }
}
puts "eco: $moved leaf pins taken from a nearer buffered copy"

# Find the clock tree's leaves
# A leaf is a clock net with a register or clock gate among its loads. The
# ungated leaves of clk are reached from the port through buffers only.
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set sequential 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      } elseif {[is_sequential $inst] && ![[$inst getMaster] isBlock]} {
        set sequential 1
      }
    }
    if {$sequential} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf with room nearest a point
# A leaf with room has at most clock_leaf_loads loads once the new one is
# on it.
set clock_leaf_loads 8
proc leaf_with_room {leaves point} {
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if {[load_count $net] >= $::clock_leaf_loads} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [center [$iterm getInst]]
      }
    }
    set gap [tcl::mathfunc::min {*}[lmap load $loads {distance $load $point}]]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf with room"
  }
  return $best
}

# Hang the new registers under their clock
# Registers of a new gate are shared out, nearest in x together, among new
# buffers of clock_leaf_loads loads each, and the gate stands at the mean
# of its registers, as a release gate stands at its subtree. A register of
# a release gate or of clk takes a leaf with room.
set clock_buffer_master [[ord::get_db] findMaster $clock_fanout_buffer]
set clock_buffers 0
set gate_registers [dict create]
set hung {}
foreach entry $patch_cells {
  lassign $entry kind name master pins
  if {$kind ne "register"} {
    continue
  }
  set inst [dict get $new_cells $name]
  set reference [dict get $leaves [dict get $pins CLK]]
  switch [lindex $reference 0] {
    new_gate {
      dict lappend gate_registers [lindex $reference 1] $inst
    }
    gate -
    port {
      set leaf [leaf_with_room [clock_leaves [leaf_net $reference]] [center $inst]]
      [$inst findITerm CLK] connect $leaf
      lappend hung "[$inst getName] on [$leaf getName]"
    }
    default {
      error "eco: clock of $name is $reference"
    }
  }
}
proc mean_point {insts} {
  set x [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [center $inst] 0}]] / [llength $insts]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [center $inst] 1}]] / [llength $insts]}]
  return [list [expr {int($x)}] [expr {int($y)}]]
}
dict for {gate registers} $gate_registers {
  set gate_inst [dict get $new_cells $gate]
  $gate_inst setLocation {*}[mean_point $registers]
  set gate_net [odb::dbNet_create $block [$gate_inst getName]_clock]
  $gate_net setSigType CLOCK
  [$gate_inst findITerm GCLK] connect $gate_net
  set ordered [lsort -integer -index 0 [lmap inst $registers {list [lindex [center $inst] 0] $inst}]]
  set groups [expr {int(ceil([llength $ordered] / double($clock_leaf_loads)))}]
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lmap item [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $item 1}]
    set buffer [odb::dbInst_create $block $clock_buffer_master ${prefix}clock_buffer_$clock_buffers]
    $buffer setLocation {*}[mean_point $group]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${prefix}clock_net_$clock_buffers]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $branch
    foreach inst $group {
      [$inst findITerm CLK] connect $branch
    }
    lappend hung "[llength $group] registers of [$gate_inst getName] on [$buffer getName]"
    incr clock_buffers
  }
}

# Hang the new clock gates on leaves of clk at the release gates' depth
# The fifth build hung both gates on the register leaf nearest them, 4.37 ns
# into the tree, and their registers came 5.22 ns after the port, 1.5 ns
# after the earliest sink. A release gate stands on a leaf of its own,
# which a delay chain brings to the depth that puts its registers at the
# tree's mean. A new gate is tried on the leaves with room nearest it, at
# most clock_gate_tries of them among those that carry a release gate, and
# keeps the one whose registers' mean arrival at the slow corner, on
# placement estimates, comes nearest the mean of the release's own clk
# registers.
set clock_gate_tries 8
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set clock_net [[$block findBTerm $clock_port] getNet]
set ungated [clock_leaves $clock_net]
set gate_leaves {}
foreach net $ungated {
  if {[load_count $net] >= $clock_leaf_loads} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]] && [dict exists $release_cells [[$iterm getInst] getName]]} {
      lappend gate_leaves $net
      break
    }
  }
}
estimate_parasitics -placement
set release_arrivals {}
foreach net [clock_leaves $clock_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $release_cells [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend release_arrivals [clock_arrival $inst]
    }
  }
}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_gate $inst] && [dict exists $release_cells [$inst getName]]} {
      foreach leaf [clock_leaves [[$inst findITerm GCLK] getNet]] {
        foreach load [$leaf getITerms] {
          set register [$load getInst]
          if {[$load isInputSignal] && [string match sg13g2_*df* [[$register getMaster] getName]]} {
            lappend release_arrivals [clock_arrival $register]
          }
        }
      }
    }
  }
}
set target [mean_of $release_arrivals]
puts [format "eco: clock: %d release clk registers, mean arrival %.3f ns, latest %.3f ns on placement estimates" \
  [llength $release_arrivals] $target [tcl::mathfunc::max {*}$release_arrivals]]
dict for {gate registers} $gate_registers {
  set gate_inst [dict get $new_cells $gate]
  set point [center $gate_inst]
  set candidates [lsort -integer -index 0 [lmap net $gate_leaves {
    if {[load_count $net] >= $clock_leaf_loads} continue
    list [distance [driver_point $net] $point] $net
  }]]
  if {![llength $candidates]} {
    error "eco: no leaf with room carries a release gate"
  }
  set best NULL
  foreach candidate [lrange $candidates 0 [expr {$clock_gate_tries - 1}]] {
    set net [lindex $candidate 1]
    [$gate_inst findITerm CLK] connect $net
    estimate_parasitics -placement
    set arrival [mean_of [lmap inst $registers {clock_arrival $inst}]]
    puts [format "eco: clock: %s on %s, %.0f um away: registers at %.3f ns" [$gate_inst getName] [$net getName] \
      [expr {[lindex $candidate 0] / 1000.0}] $arrival]
    if {$best eq "NULL" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $arrival
    }
    [$gate_inst findITerm CLK] disconnect
  }
  [$gate_inst findITerm CLK] connect $best
  lappend hung [format "%s on %s, registers at %.3f ns against %.3f ns" [$gate_inst getName] [$best getName] $best_arrival $target]
}
foreach line $hung {
  puts "eco: clock: $line"
}

# Join the test enables
# Every new register and gate takes scan_en from the nearest buffered copy
# that the release's scan pins use.
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach name [dict keys $new_cells] {
  set inst [dict get $new_cells $name]
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL"} {
    $iterm connect [nearest_copy $scan_enable_net [center $inst]]
  }
}

# Stitch the new registers into one clk chain
# The chain link nearest the new registers is opened, and the registers
# are put in between, each next to the one before.
set clk_nets [dict create]
foreach net [clock_leaves $clock_net] {
  dict set clk_nets [$net getName] 1
}
foreach entry $patch_cells {
  lassign $entry kind name master pins
  if {$kind eq "gate"} {
    foreach net [clock_leaves [[[dict get $new_cells $name] findITerm GCLK] getNet]] {
      dict set clk_nets [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [dict exists $release_cells [$inst getName]]
      && [dict exists $clk_nets [[[$inst findITerm CLK] getNet] getName]]} {
    foreach net [clock_leaves [[$inst findITerm GCLK] getNet]] {
      dict set clk_nets [$net getName] 1
    }
  }
}
proc on_clk {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [dict exists $::clk_nets [$net getName]]}]
}
set registers [lmap entry $patch_cells {
  if {[lindex $entry 0] ne "register"} continue
  dict get $new_cells [lindex $entry 1]
}]
set middle [list [expr {[tcl::mathop::+ {*}[lmap inst $registers {lindex [center $inst] 0}]] / [llength $registers]}] \
  [expr {[tcl::mathop::+ {*}[lmap inst $registers {lindex [center $inst] 1}]] / [llength $registers]}]]
set link NULL
set link_distance 0
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]
      || ![on_clk $inst]} {
    continue
  }
  set scan_net [[$inst findITerm SCD] getNet]
  set driver [$scan_net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]
      || ![on_clk [$driver getInst]] || [$driver getMTerm] ne [[[$driver getInst] getMaster] findMTerm Q]} {
    continue
  }
  set gap [distance [center $inst] $middle]
  if {$link eq "NULL" || $gap < $link_distance} {
    set link $inst
    set link_distance $gap
  }
}
if {$link eq "NULL"} {
  error "eco: no clk chain link between two release registers"
}
set previous [[[$link findITerm SCD] getNet] getFirstOutput]
set first_register [[$previous getInst] getName]
set point [center [$previous getInst]]
set chain {}
while {[llength $registers]} {
  set nearest [lindex $registers 0]
  foreach inst $registers {
    if {[distance [center $inst] $point] < [distance [center $nearest] $point]} {
      set nearest $inst
    }
  }
  lappend chain $nearest
  set registers [lsearch -all -inline -not -exact $registers $nearest]
  set point [center $nearest]
}
set scan_net [$previous getNet]
[$link findITerm SCD] disconnect
foreach inst $chain {
  [$inst findITerm SCD] connect $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
[$link findITerm SCD] connect $scan_net
puts "eco: [llength $chain] registers stitched between $first_register and [$link getName]"

# Place the clock buffers and legalize again
legalize_new_cells

# Pull the cones toward their critical connections
# At the plain mean of its connections a read multiplexer sits among its
# data registers, so the address and the result cross the core twice: in
# the fifth build the last multiplexer cell stood 820 um from its
# register, and the wire buffers there left -0.289 ns of setup at sign-off.
# Each pass weighs a connection by the setup slack at the new cell's pin,
# on placement estimates at the slow corner, from 1 at timing_margin and
# above to 1 + timing_weight at the worst slack, places the new
# combinational cells at the weighted mean of their connections, and
# legalizes. Weights add up from pass to pass. A pass that leaves the worst
# slack at the new cells lower is undone, and the passes stop there.
set timing_passes 4
set timing_weight 8
set timing_margin 0.5
set movable [dict create]
foreach name [dict keys $new_cells] {
  if {[dict get $kinds $name] ni {register gate}} {
    dict set movable [dict get $new_cells $name] 1
  }
}
proc setup_slack {} {
  estimate_parasitics -placement
  set worst 1e30
  set failing 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::release_cells [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && $slack < 1e20} {
          set worst [expr {min($worst, $slack)}]
          if {$slack < 0} {
            incr failing
          }
        }
      }
    }
  }
  return [list $worst $failing]
}
proc weighted_connections {inst worst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set slack [get_property [get_pins $pin] slack_max]
    set weight [expr {[dict exists $::pin_weights $pin] ? [dict get $::pin_weights $pin] : 1.0}]
    if {[string is double -strict $slack] && $slack < $::timing_margin && $worst < $::timing_margin} {
      set weight [expr {$weight + $::timing_weight * min(1.0, ($::timing_margin - $slack) / ($::timing_margin - $worst))}]
    }
    dict set ::pin_weights $pin $weight
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $::movable $cell]} {
        lappend connections $weight $cell
      } else {
        lappend connections $weight [list point {*}[center $cell]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend connections $weight [list point [$box xMin] [$box yMin]]
    }
  }
  return $connections
}
set pin_weights [dict create]
lassign [setup_slack] worst failing
puts [format "eco: placed by connection means: worst setup slack at new cells %.3f ns, %d outputs below 0 on placement estimates" $worst $failing]
for {set pass 1} {$pass <= $timing_passes} {incr pass} {
  set before [dict create]
  set connections [dict create]
  set where [dict create]
  foreach inst [dict keys $movable] {
    dict set before $inst [$inst getLocation]
    dict set connections $inst [weighted_connections $inst $worst]
    dict set where $inst [center $inst]
  }
  for {set step 0} {$step < 40} {incr step} {
    foreach inst [dict keys $movable] {
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0.0
      foreach {weight other} [dict get $connections $inst] {
        if {[lindex $other 0] eq "point"} {
          lassign $other - x y
        } else {
          lassign [dict get $where $other] x y
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
      if {$sum_weight > 0} {
        dict set where $inst [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
      }
    }
  }
  spread_cells $where
  legalize_new_cells
  lassign [setup_slack] pass_worst pass_failing
  puts [format "eco: timing placement pass %d: worst setup slack at new cells %.3f ns, %d outputs below 0" $pass $pass_worst $pass_failing]
  if {$pass_worst < $worst} {
    dict for {inst location} $before {
      $inst setLocation {*}$location
    }
    legalize_new_cells
    puts "eco: timing placement pass $pass undone"
    break
  }
  set worst $pass_worst
}

# Repair the patch before it is routed
# The copied cones are synthesis cells, placed among their loads but
# neither sized nor buffered for the distances between them. Routed so, the
# third build read -4.408 ns of setup and 444 slew misses at the slow
# corner. Repair sizes new cells and adds buffers, on estimates from the
# placement as in the flow's tree stage, and release cells keep their
# masters. Hold is repaired in the timing rounds, on the extracted route.
proc patch_slack {} {
  lassign [setup_slack] worst failing
  return [format "setup WNS %.3f ns, TNS %.3f ns, %d slew and %d capacitance misses; at new cells worst %.3f ns, %d outputs below 0" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $worst $failing]
}

# Release nets that the patch leaves alone are held by set_dont_touch, so
# that repair works only on the patch's nets, and a net on which repair
# cannot insert a buffer (RSZ-3006) is held too and repair runs again.
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [dict exists $release_nets $name]
      && [dict get $release_nets $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_nets] unchanged release nets held"
puts "eco: before repair at the slow corner: [patch_slack]"
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {repair_with_room {repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose}} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 30 || ![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $messages -> name]} {
    error $message
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: repair could not buffer $name, which is not in the database"
  }
  puts "eco: repair could not buffer $name among held cells, so it is held"
  $net setDoNotTouch 1
  lappend held_nets $net
}
estimate_parasitics -placement
repair_with_room {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose}
foreach net $held_nets {
  $net setDoNotTouch 0
}
restore_release_masters $release_cells
name_new_cells $release_cells $prefix
legalize_new_cells
puts "eco: after repair at the slow corner: [patch_slack]"
check_placement -verbose

# Check the release cells
# No release cell may move or change, and every one that is gone was part
# of a replaced cone.
set moved {}
dict for {name record} $release_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed} {
      error "eco: release cell $name is gone"
    }
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $record} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: [llength $moved] release cells moved or changed: [lrange $moved 0 9]"
}
set added [expr {[llength [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[string match sg13g2_fill* [[$inst getMaster] getName]] ? "" : [$inst getName]}}] ""]] \
  - [dict size $release_cells] + [llength $removed]}]
puts "eco: $added cells added, [llength $removed] removed, none of the release cells moved"

# Hand the changed nets to the router
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $release_nets $name] || [dict get $release_nets $name] ne [net_pins $net]} {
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

# Record the patch
set channel [open $build_dir/reports/9_thin_patch.txt w]
puts $channel "added $added"
puts $channel "removed [llength $removed]"
puts $channel "removed_cells [lsort $removed]"
puts $channel "new_cells [lsort [lmap inst [$block getInsts] {expr {[string match ${prefix}* [$inst getName]] ? [$inst getName] : [continue]}}]]"
puts $channel "changed_nets [llength $changed]"
puts $channel "chain $first_register [lmap inst $chain {$inst getName}] [$link getName]"
puts $channel "clock [join $hung {; }]"
close $channel

# List the release cells that the patch kept
# The timing rounds hold them.
set channel [open $build_dir/reports/9_thin_release_cells.txt w]
puts $channel [join [lsort [lmap inst [$block getInsts] {
  expr {[dict exists $release_cells [$inst getName]] ? [$inst getName] : [continue]}}]] \n]
close $channel

# Route in detail
# Antenna diodes are placed by the ECO, and markers are cleared by routing
# their nets again. What is left goes to the timing rounds.
puts "eco: routing $lowest to $highest"
route_until_clean 9_thin_routed
write_db $build_dir/9_thin_routed.odb
puts "eco: wrote $build_dir/9_thin_routed.odb"
