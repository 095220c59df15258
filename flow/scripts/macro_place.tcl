# Macro placement

source flow/scripts/common.tcl
open_stage 2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Place the macros with fixed sites
# A site names one instance of a master, by its index in name order, and the
# lower-left corner of its placed outline from the core's lower-left corner.
if {![info exists macro_sites]} {
  set macro_sites {}
}
foreach site $macro_sites {
  set master [dict get $site master]
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend instances [list [$inst getName] $inst]
    }
  }
  set index [dict get $site index]
  if {$index >= [llength $instances]} {
    error "macro_place: no instance $index of $master"
  }
  set inst [lindex [lsort -index 0 $instances] $index 1]
  set x [expr {[$core xMin] / double($dbu) + $site_width * round([dict get $site x] / $site_width)}]
  set y [expr {[$core yMin] / double($dbu) + $row_height * round([dict get $site y] / $row_height)}]
  $inst setOrient [dict get $site orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place: %s at (%.2f, %.2f) to (%.2f, %.2f) %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [dict get $site orient]]
}

# Place each row of macros
# A row holds every instance of one master, in name order, centered on the
# core's vertical center line and at the named edge, on a row boundary.
foreach row $macro_rows {
  set master [dict get $row master]
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend instances [list [$inst getName] $inst]
    }
  }
  if {![llength $instances]} {
    error "macro_place: no instance of $master"
  }
  set instances [lsort -index 0 $instances]
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set gap [dict get $row gap]
  set span [expr {[llength $instances] * $width + ([llength $instances] - 1) * $gap}]
  set center [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set x [expr {$site_width * round(($center - $span / 2.0) / $site_width)}]
  switch [dict get $row edge] {
    north {
      set y_min [expr {[$core yMin] / double($dbu)}]
      set y [expr {$y_min + $row_height * floor(([$core yMax] / double($dbu) - $height - $y_min) / $row_height)}]
    }
    south {
      set y [expr {[$core yMin] / double($dbu)}]
    }
    default {
      error "macro_place: unknown edge [dict get $row edge]"
    }
  }
  foreach entry $instances {
    set inst [lindex $entry 1]
    $inst setOrient [dict get $row orient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %s at (%.2f, %.2f) %s" [$inst getName] $x $y [dict get $row orient]]
    set x [expr {$x + $width + $gap}]
  }
}

# Keep cells out of the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that macros are legal
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro_place: [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro_place: [$inst getName] is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    error "macro_place: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro_place: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
puts "macro_place: [llength $placed] macros legal"

close_stage 3_macros
