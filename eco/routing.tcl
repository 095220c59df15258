# Routing steps of the thin-wall count ECO

# Every cell that the ECO adds is named with this prefix.
set eco_prefix eco_thin_

# Start the incremental global route
# In incremental mode the router updates only nets that it has read, and
# it reads none from the database by itself. In run eco_patch each release
# net that gained a load kept its release guides, 179 nets in all (found by
# check_guides below). A full global route of the routed top stops on
# congestion (GRT-0116), so the router reads the database's own guides
# instead, written out in its guide format.
# read_guides also writes what it reads into the database, beside the
# guides there: the fifth build's database grew from 37 MB to 833 MB over
# two rounds, and each session's guide file with it. So each net's guides
# are written once each and cleared before the router reads them back.
proc start_global_route {} {
  set path $::build_dir/eco_start.guide
  set channel [open $path w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    if {![llength $guides]} {
      continue
    }
    puts $channel [$net getName]
    puts $channel "("
    puts $channel [join [lsort -unique $guides] \n]
    puts $channel ")"
    $net clearGuides
    incr count
  }
  close $channel
  read_guides $path
  file delete $path
  puts "eco: the global router read the guides of $count nets"
  global_route -start_incremental
}

# Hand changed nets to the router once the edits are made
# The router reroutes in incremental mode only nets whose pins moved while
# it ran, and it stopped on a segmentation fault in updateDirtyRoutes when
# cells and nets were destroyed while it ran. So the edits are made first,
# each changed net then loses its wires and pins, the router reads the
# database, and the pins are put back. The caller ends the incremental
# route.
proc start_changed_route {nets} {
  set pins {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      lappend pins [list $iterm $net]
      $iterm disconnect
    }
  }
  start_global_route
  foreach pin $pins {
    [lindex $pin 0] connect [lindex $pin 1]
  }
}

# Nets with a pin farther than reach from every guide of theirs
# Returns a list of net and distance pairs, the distance in database units
# of the pin farthest from the net's guides.
proc guide_gaps {nets {reach 0}} {
  set gaps {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set worst 0
    foreach pin $pins {
      set nearest -1
      foreach box $boxes {
        set dx [tcl::mathfunc::max 0 [expr {[$box xMin] - [$pin xMax]}] [expr {[$pin xMin] - [$box xMax]}]]
        set dy [tcl::mathfunc::max 0 [expr {[$box yMin] - [$pin yMax]}] [expr {[$pin yMin] - [$box yMax]}]]
        set gap [expr {max($dx, $dy)}]
        if {$nearest < 0 || $gap < $nearest} {
          set nearest $gap
        }
        if {!$gap} {
          break
        }
      }
      if {$nearest < 0} {
        set nearest 1000000000
      }
      set worst [expr {max($worst, $nearest)}]
    }
    if {$worst > $reach} {
      lappend gaps [list $net $worst]
    }
  }
  return $gaps
}

# Stop unless every pin of the nets lies on or beside their guides
# Nets that miss a pin are routed globally once more. A pin that then still
# lies off its net's guides but within guide_reach of them is left to the
# detailed router, which reaches it beside its guides; in round 1 of one
# build five nets ended so. A farther one stops the stage: in run eco_patch
# a load 340 um from its net's guides made the router cross a lane.
set guide_reach 15000
proc check_guides {nets} {
  set gaps [lmap gap [guide_gaps $nets] {lindex $gap 0}]
  if {![llength $gaps]} {
    puts "eco: guides of [llength $nets] nets reach all their pins"
    return
  }
  puts "eco: [llength $gaps] nets with a pin off their guides, routing them globally again\
    ([join [lrange [lmap net $gaps {$net getName}] 0 9] { }])"
  start_changed_route $gaps
  global_route {*}$::global_route_flags -end_incremental
  set near [guide_gaps $gaps]
  set far [guide_gaps $gaps $::guide_reach]
  if {[llength $far]} {
    error "eco: [llength $far] nets with a pin far off their guides:\
      [join [lmap gap $far {format "%s (%.1f um)" [[lindex $gap 0] getName] [expr {[lindex $gap 1] / 1000.0}]}] { }]"
  }
  foreach gap $near {
    puts [format "eco: a pin of %s lies %.1f um beside its guides" [[lindex $gap 0] getName] [expr {[lindex $gap 1] / 1000.0}]]
  }
  puts "eco: guides of [llength $nets] nets reach all their pins or lie beside them"
}

# Route nets globally and check their guides
# The router is started afresh, since in a session that has routed, nets
# that gained an antenna diode before it started kept their guides, 16 of
# 76 in one build.
proc route_globally {nets} {
  start_changed_route $nets
  global_route {*}$::global_route_flags -end_incremental
  check_guides $nets
}

# Give release cells back their masters after repair
# Repair may not resize a release cell, and holding the cells by
# set_dont_touch also bars the buffers that repair puts before their
# inputs (RSZ-3006 on 30 nets in one build). So repair runs with the cells
# free, and each release cell that it resized takes its master back. The
# value of each entry of release_cells starts with the master's name.
proc restore_release_masters {release_cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set restored 0
  dict for {name record} $release_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [lindex $record 0]
    if {[[$inst getMaster] getName] ne $master} {
      if {![$inst swapMaster [$db findMaster $master]]} {
        error "eco: release cell $name can't take its master $master back"
      }
      incr restored
    }
  }
  puts "eco: $restored release cells resized by repair took their masters back"
}

# Legalize the new cells around the locked release cells
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$::legalize_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Pins that break an antenna rule, from a check_antennas report
proc antenna_pins {report} {
  set pins {}
  set pin ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq ""} {
        close $channel
        error "eco: a violation in $report names no pin"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $channel
  return $pins
}

# Put an antenna diode beside each pin that breaks a rule
# The router's repair_antennas stopped on a segmentation fault
# (RepairAntennas::setDiodeLoc) on the patched top, so the ECO places the
# diodes itself, as the flow does beside the lanes' pins, and legalizes
# them with the other new cells. Returns the nets that took a diode.
proc place_antenna_diodes {stage} {
  set block [ord::get_db_block]
  set report $::build_dir/reports/${stage}_antennas.rpt
  check_antennas -report_file $report
  set pins [antenna_pins $report]
  set nets [dict create]
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: antenna pin $name is not in the database"
    }
    set index 0
    while {[$block findInst ${::eco_prefix}diode_$index] ne "NULL"} {
      incr index
    }
    place_diode $iterm ${::eco_prefix}diode_$index
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  if {[llength $pins]} {
    legalize_new_cells
    puts "eco: [llength $pins] antenna diodes placed on [dict size $nets] nets"
  }
  return [dict values $nets]
}

# Signal nets that have pins to join and no wires
proc nets_without_wires {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}

# Nets named by the router's markers
proc marker_nets {report} {
  set names {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
    close $channel
  }
  return $names
}

# Route in detail, with antenna diodes, until no marker is left
# Antenna diodes are placed and routed up to route_antenna_rounds times.
# Markers that the router leaves are cleared by routing their nets again
# from the global route, up to twice. The database is written in the end,
# and the markers that are left, with their nets, go to STAGE.markers,
# where the next round picks them up.
proc route_until_clean {stage} {
  set block [ord::get_db_block]
  set route_args [list -output_drc $::build_dir/reports/${stage}_drc.rpt \
    -droute_end_iter $::route_end_iteration -verbose 1]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    detailed_route {*}$route_args
    if {$attempt == 1} {
      write_db $::build_dir/${stage}_first.odb
      puts "eco: wrote $::build_dir/${stage}_first.odb"
    }
    for {set round 1} {$round <= $::route_antenna_rounds} {incr round} {
      set nets [place_antenna_diodes ${stage}_$attempt$round]
      if {![llength $nets]} {
        break
      }
      route_globally $nets
      detailed_route {*}$route_args
    }
    set names [marker_nets $::build_dir/reports/${stage}_drc.rpt]
    set open [nets_without_wires]
    foreach net $open {
      if {[$net getName] ni $names} {
        lappend names [$net getName]
      }
    }
    set markers [expr {[drt::detailed_route_num_drvs] + [llength $open]}]
    puts "eco: $markers routing violations after route $attempt of $stage"
    if {!$markers || $attempt == 3 || ![llength $names]} {
      break
    }
    puts "eco: routing [llength $names] nets again ([join $names { }])"
    route_globally [lmap name $names {$block findNet $name}]
  }
  check_antennas -report_file $::build_dir/reports/${stage}_antennas.rpt
  set antennas [llength [antenna_pins $::build_dir/reports/${stage}_antennas.rpt]]
  set channel [open $::build_dir/reports/${stage}.markers w]
  puts $channel "markers $markers"
  puts $channel "antennas $antennas"
  puts $channel "nets [list $names]"
  close $channel
  puts "eco: $stage leaves $markers routing violations and $antennas antenna pins"
  return $markers
}

# Derate the routing layers for the ECO
# The release's adjustments stand, and Metal5 over the lanes gets no
# capacity too, since the lane's abstract obstructs nearly all of it.
proc set_eco_route_adjustments {} {
  set_route_adjustments
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::diode_blocks} {
      continue
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
  }
}

# Give the prefix to cells that the router added
# Sign-off's frozen check lists the ECO's new cells by the prefix.
proc name_new_cells {release_cells prefix} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}* $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]]
        && ![dict exists $release_cells $name]} {
      $inst rename $prefix$name
      incr renamed
    }
  }
  puts "eco: $renamed cells renamed with the prefix"
}
