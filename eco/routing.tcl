# Routing steps of the thin-wall count ECO

# Hand nets to the incremental global route
# The router records only nets that change while it runs, so each net is
# taken off one of its pins and put back, after its wires are removed.
proc touch_nets {nets} {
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

# Route in detail with antenna rounds, saving the route first
# This is the flow's route_in_detail with the routed state written before
# the antenna rounds: a detailed route of the patch took 40 minutes, and
# the antenna repair that follows it once stopped on a segmentation fault.
proc route_and_save {stage} {
  set route_args [list -output_drc $::build_dir/reports/${stage}_drc.rpt \
    -droute_end_iter $::route_end_iteration -verbose 1]
  detailed_route {*}$route_args
  write_db $::build_dir/${stage}_routed.odb
  puts "eco: wrote $::build_dir/${stage}_routed.odb"
  set round 0
  while {[check_antennas] && $round < $::route_antenna_rounds} {
    incr round
    puts "eco: antenna round $round"
    repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::build_dir/reports/${stage}_antennas.rpt
  set markers [drt::detailed_route_num_drvs]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr markers
      puts "eco: [$net getName] has no wires"
    }
  }
  puts "eco: $markers routing violations after the $stage route"
  return $markers
}

# Route in detail until no marker is left
# Markers that the router leaves after its last iteration are cleared by
# routing their signal nets again from the global route, up to twice.
proc route_until_clean {stage} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set markers [route_and_save $stage]
    if {!$markers} {
      return 0
    }
    set names {}
    set channel [open $::build_dir/reports/${stage}_drc.rpt]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
    close $channel
    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    if {$attempt == 3 || ![llength $nets]} {
      error "eco: $markers routing violations left after the $stage route"
    }
    puts "eco: $markers routing violations, routing [llength $nets] nets again ([join $names { }])"
    global_route -start_incremental
    touch_nets $nets
    global_route {*}$::global_route_flags -end_incremental
  }
}

# Derate the routing layers for the ECO
# The release's adjustments stand, and Metal5 over the lanes gets no
# capacity too: a rerouted spine net was laid along a lane's edge on Metal5
# and shorted with the lane's obstruction there.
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
# Antenna repair names its diodes on its own, and sign-off's frozen check
# lists the ECO's new cells by the prefix.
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
  puts "eco: $renamed cells added by the router's antenna repair"
}
