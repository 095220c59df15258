# Grid completion and supply taps

# Release the lane blockages
foreach blockage $lane_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "pdn: [llength $lane_blockages] lane blockages released"

# Join the spine straps to the lanes
# Each spine strap is drawn across the whole spine and into the edge pins of
# the lanes above and below it, which pdngen does not reach.
set lane_pin_depth [expr {round(1.64 * $dbu)}]
set spine_bottom [$core yMax]
set spine_top [$core yMin]
foreach inst $lanes {
  set box [$inst getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  set spine_top [expr {max($spine_top, [$box yMin])}]
}
set tm1_layer [$tech findLayer TopMetal1]
foreach net {VDD VSS} {
  set bridges($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
foreach strap $spine_straps {
  lassign $strap net left right
  odb::dbSBox_create $bridges($net) $tm1_layer $left [expr {$spine_bottom - $lane_pin_depth}] \
    $right [expr {$spine_top + $lane_pin_depth}] STRIPE
}
puts [format "pdn: %d spine straps joined to the lanes from y %.2f to %.2f um" [llength $spine_straps] \
  [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]

set tap_layer [$tech findLayer TopMetal2]
set tap_length 20.0
set grid [expr {round(0.005 * $dbu)}]

# Add five taps a rail
# Each tap is a pin on the rail's northernmost TopMetal2 strap, spread evenly
# along it. The VSS taps sit halfway between the VDD taps. Tap centers are
# rounded to the 5 nm drawing grid.
foreach {name type shift} {VDD POWER 0.0 VSS GROUND 0.5} {
  set net [$block findNet $name]
  set strap {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tap_layer} continue
      if {![llength $strap] || [$box yMax] > [lindex $strap 3]} {
        set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $strap]} {
    error "taps: $name has no TopMetal2 strap"
  }
  lassign $strap strap_left strap_bottom strap_right strap_top
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  set half [expr {round($tap_length / 2.0 * $dbu)}]
  for {set tap 0} {$tap < 5} {incr tap} {
    set middle [expr {$grid * round(($strap_left + ($strap_right - $strap_left) * (2 * $tap + 1 + $shift) / 10.0) / $grid)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tap_layer [expr {$middle - $half}] $strap_bottom [expr {$middle + $half}] $strap_top
    $bpin setPlacementStatus FIRM
  }
  puts [format "pdn: five %s taps on TopMetal2 from x %.2f to %.2f um at y %.2f um" $name \
    [expr {$strap_left / double($dbu)}] [expr {$strap_right / double($dbu)}] [expr {$strap_bottom / double($dbu)}]]
}

# Keep signal wires 5 um from the TopMetal2 straps
# TopMetal2 lines wider than 5 um need 5 um of space over a parallel run of
# 50 um, which the router does not know. A blockage 3 um around each strap
# leaves the router's own 2 um spacing on top of that.
set halo [expr {round(3.0 * $dbu)}]
set halos 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tap_layer} continue
      odb::dbObstruction_create $block $tap_layer [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
      incr halos
    }
  }
}
puts "pdn: $halos TopMetal2 straps blocked with a 3 um halo"
