# Scan chain stitching

# Order the scan flops of one chain
# Flops are taken in horizontal bands from south to north, alternating
# direction from band to band.
proc order_by_location {entries band} {
  set bands [dict create]
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend bands [expr {int($y / $band)}] $entry
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Tell whether a flop is a synchronizer's first stage
# Synthesis renames flops, so the register name survives only on the net at Q.
proc is_first_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  set names [list [$inst getName]]
  if {$net ne "NULL"} {
    lappend names [$net getName]
  }
  foreach name $names {
    if {[string match $::scan_never_last $name]} {
      return 1
    }
  }
  return 0
}

# Find or make the net on an output pin
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enable_net [[$block findBTerm $::scan_enable] getNet]

  # Collect scan flops with their locations
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $flops] < $::scan_chains} {
    error "scan: only [llength $flops] scan flops"
  }

  # Group the flops by clock
  # A level may give each clock its own chains as pairs of a clock and its
  # chain numbers, so that no chain crosses between domains. By default every
  # flop goes into chains 0 to scan_chains - 1.
  set groups {}
  if {[info exists ::scan_clock_chains]} {
    set grouped 0
    foreach {clock chains} $::scan_clock_chains {
      set clocked [dict create]
      foreach register [all_registers -clock $clock -cells] {
        dict set clocked [sta::sta_to_db_inst $register] 1
      }
      set members {}
      foreach entry $flops {
        if {[dict exists $clocked [lindex $entry 0]]} {
          lappend members $entry
        }
      }
      lappend groups $members $chains
      incr grouped [llength $members]
    }
    if {$grouped != [llength $flops]} {
      error "scan: $grouped of [llength $flops] scan flops belong to a listed clock"
    }
  } else {
    set chains {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
      lappend chains $chain
    }
    lappend groups $flops $chains
  }

  # Split each group by x into chains of equal length
  foreach {group chains} $groups {
    set group [lsort -real -index 1 $group]
    set per_chain [expr {int(ceil([llength $group] / double([llength $chains])))}]
    for {set slot 0} {$slot < [llength $chains]} {incr slot} {
      set chain [lindex $chains $slot]
      set members [lrange $group [expr {$slot * $per_chain}] [expr {($slot + 1) * $per_chain - 1}]]
      set ordered [order_by_location $members 40.0]

      # Keep a synchronizer's first stage off the end of the chain
      set last [expr {[llength $ordered] - 1}]
      while {$last > 0 && [is_first_stage [lindex $ordered $last 0]]} {
        incr last -1
      }
      if {$last != [llength $ordered] - 1} {
        set moved [lindex $ordered $last]
        set ordered [lreplace $ordered $last $last]
        lappend ordered $moved
      }

      # Connect scan data and enable
      set previous [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
      foreach entry $ordered {
        set inst [lindex $entry 0]
        set data [$inst findITerm SCD]
        set enable [$inst findITerm SCE]
        $data disconnect
        $data connect $previous
        $enable disconnect
        $enable connect $enable_net
        set previous [output_net $block [$inst findITerm Q]]
      }

      # Drive the scan output from the last flop
      set out_port [$block findBTerm "$::scan_out_port\[$chain\]"]
      $out_port disconnect
      $out_port connect $previous
      puts [format "scan: chain %d has %d flops, ends at %s" $chain [llength $ordered] [[lindex $ordered end 0] getName]]
    }
  }
}
