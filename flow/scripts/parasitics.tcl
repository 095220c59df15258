# Parasitics as sign-off reads them
# Sign-off extracts with the technology LEF's cut resistances and reads the
# slow corner's parasitics with a capacitance unit of 1.12 pF and the fast
# corner's with 0.88 pF. The platform's setRC.tcl gives Via1 to Via4 2 ohm
# a cut, against the LEF's 20 ohm, and one capacitance for every corner, so
# the flow read the lane's clock tree 0.3 ns faster than sign-off did. Every
# session sets the same values as sign-off, for the estimates and for the
# flow's own extraction.
set corner_capacitance [dict create slow 1.12 typ 1.0 fast 0.88]

# Set the cut resistances of the technology LEF
proc restore_cut_resistances {tech_lef} {
  set cut_ohms [dict create]
  set layer ""
  set cut 0
  set lef [open $tech_lef]
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cut_ohms $layer $ohms
    }
  }
  close $lef
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    if {![dict exists $cut_ohms [$layer getName]]} {
      error "flow: no resistance for cut layer [$layer getName] in $tech_lef"
    }
    set ohms [dict get $cut_ohms [$layer getName]]
    $layer setResistance $ohms
    if {$ohms > 0.0 && [$layer getName] ne "Cont"} {
      set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
    }
  }
  return $cut_ohms
}

# Set the estimates of every corner
# The platform's layer and wire values are read from setRC.tcl and set again
# with each corner's capacitance. A session without corners of its own names
# the one corner whose scale applies to all.
proc set_parasitic_estimates {platform_dir tech_lef corners} {
  set setrc $platform_dir/setRC.tcl
  source $setrc
  restore_cut_resistances $tech_lef
  set channel [open $setrc]
  set lines [split [read $channel] "\n"]
  close $channel
  set found 0
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line -> layer res cap]} {
        set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
        incr found
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)\s*$} $line -> kind res cap]} {
        set_wire_rc $kind -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
        incr found
      }
    }
  }
  if {$found < 7 * [llength $corners]} {
    error "flow: $setrc gave $found layer and wire values for corners $corners"
  }
}

# Write a corner's copy of a SPEF
# The copy differs only in its capacitance unit.
proc corner_spef {spef corner} {
  set scale [dict get $::corner_capacitance $corner]
  set copy [file rootname $spef]_$corner.spef
  set lines 0
  catch {set lines [exec grep -c {^\*C_UNIT 1 PF$} $spef]}
  if {$lines != 1} {
    error "flow: $spef has no capacitance unit of 1 PF"
  }
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
  return $copy
}
