# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/6_place.odb"}]
source flow/$level/stages.tcl
source flow/$level/targets.tcl
set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr ::failures
  }
}

# Read the design
if {![file exists $database]} {
  puts "check: FAIL  no database $database"
  exit 1
}
read_db $database
puts "check: read $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Sort instances
set macros {}
set logic_area 0.0
set buffer_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set logic_area [expr {$logic_area + $area}]
  }
}

# Check placement and utilization
verdict [expr {$unplaced == 0}] "every cell is placed ($unplaced unplaced)"
set logic_utilization [expr {100.0 * $logic_area / $core_area}]
set placed_utilization [expr {100.0 * ($logic_area + $buffer_area) / $core_area}]
if {[info exists target_utilization]} {
  verdict [expr {abs($logic_utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization without buffers %.1f%%, target %.1f%% within %.1f" $logic_utilization $target_utilization $utilization_tolerance]
} else {
  puts [format "check: n/a   utilization without buffers %.1f%%, no target at this level" $logic_utilization]
}
verdict [expr {$placed_utilization <= $placed_utilization_max}] \
  [format "placed utilization %.1f%%, at most %.1f%%" $placed_utilization $placed_utilization_max]

# Check the outline
if {[info exists die_aspect]} {
  lassign $die_aspect aspect tolerance
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($ratio - $aspect) <= $tolerance}] [format "die %.2f x %.2f um, width over height %.3f, target %.2f within %.2f" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio $aspect $tolerance]
}

# Check macro count and orientation
foreach {master count} $macro_masters {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      incr found
    }
  }
  verdict [expr {$found == $count}] "$found of $count $master"
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set allowed [expr {[dict exists $macro_orients $master] ? [dict get $macro_orients $master] : {}}]
  verdict [expr {[$inst getOrient] in $allowed}] "$name orientation [$inst getOrient], target [join $allowed { or }]"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside "$name lies in the core"
  if {[info exists macro_edges] && [dict exists $macro_edges $master]} {
    set edge [dict get $macro_edges $master]
    switch $edge {
      north { set distance [expr {([$core yMax] - [$box yMax]) / double($dbu)}] }
      south { set distance [expr {([$box yMin] - [$core yMin]) / double($dbu)}] }
      west { set distance [expr {([$box xMin] - [$core xMin]) / double($dbu)}] }
      east { set distance [expr {([$core xMax] - [$box xMax]) / double($dbu)}] }
    }
    # Allow one row height (3.78 um) between the macro and its edge
    verdict [expr {$distance < 3.78}] [format "%s on the %s edge (%.2f um off)" $name $edge $distance]
  }
}

# Check plain channels between side-by-side blocks
if {[info exists channel_max]} {
  lassign $channel_max channel_master limit
  set blocks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $channel_master} {
      lappend blocks $inst
    }
  }
  foreach first $blocks {
    foreach second $blocks {
      set one [$first getBBox]
      set two [$second getBBox]
      if {[$one xMin] >= [$two xMin] || [$one yMax] <= [$two yMin] || [$two yMax] <= [$one yMin]} {
        continue
      }
      set gap [expr {([$two xMin] - [$one xMax]) / double($dbu)}]
      verdict [expr {$gap >= 0 && $gap < $limit}] [format "channel of %.2f um between %s and %s, under %.1f" $gap [$first getName] [$second getName] $limit]
    }
  }
}

# Check the macro sites of the settings
if {[info exists macro_sites]} {
  foreach site $macro_sites {
    set master [dict get $site master]
    set named {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} {
        lappend named [list [$inst getName] $inst]
      }
    }
    set inst [lindex [lsort -index 0 $named] [dict get $site index] 1]
    if {$inst eq ""} {
      verdict 0 "instance [dict get $site index] of $master exists"
      continue
    }
    set box [$inst getBBox]
    set dx [expr {([$box xMin] - [$core xMin]) / double($dbu) - [dict get $site x]}]
    set dy [expr {([$box yMin] - [$core yMin]) / double($dbu) - [dict get $site y]}]
    # Allow 0.5 um in x and one row height (3.78 um) in y
    verdict [expr {[$inst getOrient] eq [dict get $site orient] && abs($dx) < 0.5 && abs($dy) < 3.78}] \
      [format "%s at its site (%.2f, %.2f um off, %s)" [$inst getName] $dx $dy [$inst getOrient]]
  }
}

# Check macro keep-outs
set margin [expr {round($macro_keepout * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
        [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no cell within $macro_keepout um of a macro ($intruders found)"

# Collect signal pins
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set above_top 0
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above_top
      }
      set edges {}
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      dict set pins [$bterm getName] [list $edges \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
set unpinned 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pins [$bterm getName]]} {
    incr unpinned
  }
}
verdict [expr {$unpinned == 0}] "every signal port has a pin ($unpinned without)"
verdict [expr {$above_top == 0}] "no signal pin above $top_routing_layer ($above_top found)"

# Check each side of the settings
set sided {}
foreach side $pin_sides {
  set edge [dict get $side edge]
  if {$edge in {south north}} {
    set middle [expr {[dict exists $side position] ? [dict get $side position] : $center_x}]
    set axis 1
  } else {
    set middle [expr {[dict exists $side position] ? [dict get $side position] : $center_y}]
    set axis 2
  }
  set center_name [dict get $side center]
  lappend sided $center_name
  set ok [expr {[dict exists $pins $center_name] && $edge in [lindex [dict get $pins $center_name] 0] &&
                abs([lindex [dict get $pins $center_name] $axis] - $middle) < 0.25}]
  verdict $ok [format "%s at %.2f um on the %s edge" $center_name $middle $edge]
  foreach patterns [dict get $side groups] {
    set low 0.0
    set high 0.0
    set stray 0
    dict for {name pin} $pins {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend sided $name
          if {$edge ni [lindex $pin 0]} {
            incr stray
          }
          set offset [expr {[lindex $pin $axis] - $middle}]
          set low [expr {min($low, $offset)}]
          set high [expr {max($high, $offset)}]
          break
        }
      }
    }
    verdict [expr {$stray == 0}] "{$patterns} on the $edge edge ($stray elsewhere)"
    if {$edge in $pin_symmetric_sides} {
      verdict [expr {abs($high + $low) <= $pin_symmetry_tolerance}] \
        [format "{%s} from %.2f to %.2f um about the center" $patterns $low $high]
    }
  }
}
set loose 0
dict for {name pin} $pins {
  if {$name ni $sided} {
    incr loose
  }
}
verdict [expr {$loose == 0}] "every signal pin belongs to a side ($loose do not)"

# Check routing layers and supply pins
verdict [expr {[$block getMaxRoutingLayer] == $top_level}] "top routing layer is $top_routing_layer"
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    verdict 0 "$net has block pins"
    continue
  }
  set strap_centers {}
  set shapes 0
  set wrong_layer 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        incr wrong_layer
      } elseif {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $center_x}]
      }
    }
  }
  verdict [expr {$shapes > 0 && $wrong_layer == 0}] "$net pins on $supply_pin_layer ($shapes shapes, $wrong_layer on other layers)"
  if {$supply_symmetry} {
    set mirrored 0
    foreach offset $strap_centers {
      foreach other $strap_centers {
        if {abs($offset + $other) < 0.01} {
          incr mirrored
          break
        }
      }
    }
    verdict [expr {[llength $strap_centers] > 0 && $mirrored == [llength $strap_centers]}] \
      "$net full-height straps symmetric about the center ($mirrored of [llength $strap_centers])"
  }
}

# Find what a net feeds through buffers
# Returns the first scan flop whose SCD the net reaches, or the port name.
proc scan_successor {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
  }
  return {}
}

# Trace the scan chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
foreach chain $scan_chain_list {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port "$scan_out_port\[$chain\]"
  if {$port eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    verdict 0 "chain $chain has ports"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set reaches 0
  set visited [dict create]
  while {$net ne "NULL"} {
    lassign [scan_successor $net] kind target
    if {$kind eq "port"} {
      set reaches [expr {$target eq $out_port}]
      break
    }
    if {$kind ne "flop" || [dict exists $visited [$target getName]]} {
      break
    }
    dict set visited [$target getName] 1
    incr length
    set last $target
    set net [[$target findITerm Q] getNet]
  }
  incr chained $length
  verdict [expr {$length > 0 && $reaches}] "chain $chain runs from [$port getName] through $length flops to $out_port"
  if {$last ne ""} {
    set names [list [$last getName] [[[$last findITerm Q] getNet] getName]]
    verdict [expr {![string match $scan_never_last [lindex $names 0]] && ![string match $scan_never_last [lindex $names 1]]}] \
      "chain $chain ends on [join $names { at }], no synchronizer's first stage"
  }
}
verdict [expr {$scan_flops > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Compare with a released outline
# A drop-in build keeps the released abstract's outline and every signal
# pin's layer and shape exactly, and the released macro places. The
# reference LEF and macro list are given in CHECK_REFERENCE_LEF and
# CHECK_REFERENCE_MACROS.
if {[info exists ::env(CHECK_REFERENCE_LEF)]} {
  set reference $::env(CHECK_REFERENCE_LEF)
  set channel [open $reference]
  set lef_text [read $channel]
  close $channel
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> ref_width ref_height]} {
    error "check: no SIZE in $reference"
  }
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  verdict [expr {abs($width - $ref_width) < 0.0005 && abs($height - $ref_height) < 0.0005}] \
    [format "outline %.3f x %.3f um, released %s x %s um" $width $height $ref_width $ref_height]

  # Read the released signal pins
  set released [dict create]
  set pin_name ""
  foreach line [split $lef_text "\n"] {
    set line [string trim $line]
    if {[regexp {^PIN\s+(\S+)} $line -> name]} {
      set pin_name $name
      set pin_use SIGNAL
      set pin_layer ""
      set pin_rects {}
    } elseif {$pin_name eq ""} {
      continue
    } elseif {[regexp {^DIRECTION\s+(\S+)} $line -> direction]} {
      set pin_direction $direction
    } elseif {[regexp {^USE\s+(\S+)} $line -> use]} {
      set pin_use $use
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set pin_layer $layer
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend pin_rects [list $pin_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    } elseif {$line eq "END $pin_name"} {
      if {$pin_use ni {POWER GROUND}} {
        dict set released $pin_name [list $pin_direction [lsort $pin_rects]]
      }
      set pin_name ""
    }
  }
  if {[dict size $released] == 0} {
    error "check: no signal pin in $reference"
  }

  # Compare pin by pin
  set moved {}
  set ported 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ported
    set name [$bterm getName]
    set rects {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    set shape [list [$bterm getIoType] [lsort $rects]]
    if {![dict exists $released $name] || [dict get $released $name] ne $shape} {
      lappend moved $name
    }
  }
  verdict [expr {$ported == [dict size $released]}] "$ported signal pins, released [dict size $released]"
  verdict [expr {[llength $moved] == 0}] \
    "every signal pin has its released direction, layer and shape ([llength $moved] differ[expr {[llength $moved] ? ": [lrange $moved 0 7]" : ""}])"

  # Compare the order along each edge
  foreach edge {south north west east} {
    set here {}
    set there {}
    dict for {name pin} $pins {
      if {$edge in [lindex $pin 0]} {
        lappend here [list $name [lindex $pin [expr {$edge in {south north} ? 1 : 2}]]]
      }
    }
    dict for {name shape} $released {
      lassign [lindex [lindex $shape 1] 0] layer x0 y0 x1 y1
      set edges {}
      if {$y0 == 0} { lappend edges south }
      if {$y1 == round($ref_height * $dbu)} { lappend edges north }
      if {$x0 == 0} { lappend edges west }
      if {$x1 == round($ref_width * $dbu)} { lappend edges east }
      if {$edge in $edges} {
        lappend there [list $name [expr {$edge in {south north} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]]
      }
    }
    set here [lmap entry [lsort -real -index 1 [lsort -index 0 $here]] {lindex $entry 0}]
    set there [lmap entry [lsort -real -index 1 [lsort -index 0 $there]] {lindex $entry 0}]
    verdict [expr {$here eq $there}] "[llength $here] pins on the $edge edge in the released order"
  }
}
if {[info exists ::env(CHECK_REFERENCE_MACROS)]} {
  set reference $::env(CHECK_REFERENCE_MACROS)
  set channel [open $reference]
  set listed 0
  set misplaced {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
      continue
    }
    lassign [split $line ,] name master x y orient
    incr listed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misplaced $name
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set here [format "%s,%.3f,%.3f,%s" [[$inst getMaster] getName] [expr {$inst_x / double($dbu)}] \
      [expr {$inst_y / double($dbu)}] [$inst getOrient]]
    if {$here ne [format "%s,%.3f,%.3f,%s" $master $x $y $orient]} {
      lappend misplaced $name
    }
  }
  close $channel
  verdict [expr {$listed > 0 && $listed == [llength $macros]}] "[llength $macros] macros, released $listed"
  verdict [expr {$listed > 0 && [llength $misplaced] == 0}] \
    "every macro at its released place and orientation ([llength $misplaced] differ[expr {[llength $misplaced] ? ": $misplaced" : ""}])"
}

if {$failures} {
  puts "check: $failures failures in $database"
  exit 1
}
puts "check: $database meets the floorplan and scan targets"
