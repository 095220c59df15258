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

# Route in detail until no marker is left
# Markers that the router leaves after its last iteration are cleared by
# routing their signal nets again from the global route, up to twice.
proc route_until_clean {stage} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set markers [route_in_detail $stage]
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
