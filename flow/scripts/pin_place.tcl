# Pin placement

source flow/scripts/common.tcl
open_stage 3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set track 0.48
set taken {}

# Collect the ports of one group in pattern order
proc group_ports {block patterns} {
  global taken
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in $taken} {
        continue
      }
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
    if {![llength $names]} {
      error "pin_place: no port matches $pattern"
    }
    foreach name [lsort -dictionary $names] {
      lappend ports $name
      lappend taken $name
    }
  }
  return $ports
}

# Place each side
# Every interface is split into two halves that lie mirror-wise about the
# center pin, so a mirrored copy of the block shows each interface at the
# same distances.
foreach side $pin_sides {
  set layer [dict get $side layer]
  set pitch [dict get $side pitch]
  set gap [dict get $side gap]
  set edge [dict get $side edge]
  # A side is centered on its edge unless it names a position along it.
  if {$edge in {south north}} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    if {[dict exists $side position]} {
      set middle [dict get $side position]
    }
    set center [expr {$track * round($middle / $track)}]
    set size [list 0.2 1.0]
  } else {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    if {[dict exists $side position]} {
      set middle [dict get $side position]
    }
    set center [expr {0.42 * round($middle / 0.42)}]
    set size [list 1.0 0.2]
  }
  switch $edge {
    south { set fixed [expr {[$die yMin] / double($dbu)}] }
    north { set fixed [expr {[$die yMax] / double($dbu)}] }
    west { set fixed [expr {[$die xMin] / double($dbu)}] }
    east { set fixed [expr {[$die xMax] / double($dbu)}] }
  }
  set placements {}
  set center_name [dict get $side center]
  lappend taken $center_name
  lappend placements $center_name $center
  set reach 0.0
  foreach patterns [dict get $side groups] {
    set ports [group_ports $block $patterns]
    set half [expr {([llength $ports] + 1) / 2}]
    set offset [expr {$reach + $pitch}]
    foreach name [lrange $ports 0 [expr {$half - 1}]] {
      lappend placements $name [expr {$center - $offset}]
      set offset [expr {$offset + $pitch}]
    }
    set offset [expr {$reach + $pitch}]
    foreach name [lrange $ports $half end] {
      lappend placements $name [expr {$center + $offset}]
      set offset [expr {$offset + $pitch}]
    }
    set reach [expr {$reach + $half * $pitch + $gap}]
    puts [format "pin_place: %d ports of {%s} within %.2f um of the center" [llength $ports] $patterns [expr {$reach - $gap}]]
  }
  foreach {name position} $placements {
    if {$edge in {south north}} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "pin_place: %s edge, %s at %.2f um, span %.2f um" $edge $center_name $center [expr {2 * $reach}]]
}

# Check that every signal port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $taken} {
    error "pin_place: [$bterm getName] is in no group"
  }
}

close_stage 4_pins
