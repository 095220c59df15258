# Grid completion and supply taps

# Release the lane blockages
foreach blockage $lane_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "pdn: [llength $lane_blockages] lane blockages released"

set tech [ord::get_db_tech]
set tap_layer [$tech findLayer TopMetal2]
set tap_length 20.0

# Add five taps a rail
# Each tap is a pin on the rail's northernmost TopMetal2 strap, spread evenly
# along it. The VSS taps sit halfway between the VDD taps.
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
    set middle [expr {round($strap_left + ($strap_right - $strap_left) * (2 * $tap + 1 + $shift) / 10.0)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tap_layer [expr {$middle - $half}] $strap_bottom [expr {$middle + $half}] $strap_top
    $bpin setPlacementStatus FIRM
  }
  puts [format "pdn: five %s taps on TopMetal2 from x %.2f to %.2f um at y %.2f um" $name \
    [expr {$strap_left / double($dbu)}] [expr {$strap_right / double($dbu)}] [expr {$strap_bottom / double($dbu)}]]
}
