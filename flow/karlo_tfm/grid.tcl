# Top-level power grid

set core_height_um [expr {[$core dy] / double($dbu)}]

# Strap sizes
# TopMetal2 pairs run east to west over everything, lanes included. The
# TopMetal1 straps run north to south in the column, the channel and the
# spine, where they continue the lanes' own straps. The last TopMetal2 pair
# ends 5 um below the core's north edge, where the taps are.
set tm1_width 10.0
set tm1_pitch 100.0
set tm2_width 10.0
set tm2_spacing 10.0
set tm2_pitch 60.0
set tm2_pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_count [expr {floor(($core_height_um - 5.0 - $tm2_pair) / $tm2_pitch)}]
set tm2_offset [expr {$core_height_um - 5.0 - $tm2_pair - $tm2_count * $tm2_pitch}]
puts [format "pdn: column TopMetal1 straps every %.1f um, TopMetal2 pairs every %.1f um from %.2f um" \
  $tm1_pitch $tm2_pitch $tm2_offset]

# Keep TopMetal1 straps off the lanes
# pdngen draws the core straps over a block's TopMetal1 pins, so each lane is
# covered by a TopMetal1 blockage until the grid is built. The vias from
# TopMetal2 down to the lane pins are still made.
set tech [ord::get_db_tech]
set lanes {}
set lane_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fit_lane"} continue
  lappend lanes $inst
  set box [$inst getBBox]
  lappend lane_blockages [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the lane straps
# Every full-height TopMetal1 supply pin of a lane, in die coordinates, with
# the west edge of its lane column. North and south lanes of a column give
# the same entries.
set lane_straps {}
set lane_west [$core xMax]
foreach inst $lanes {
  set lane_box [$inst getBBox]
  set lane_west [expr {min($lane_west, [$lane_box xMin])}]
  set flipped [expr {[$inst getOrient] in {MY R180}}]
  foreach mterm [[$inst getMaster] getMTerms] {
    set net [$mterm getName]
    if {$net ni {VDD VSS}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box yMax] - [$box yMin] < [[$inst getMaster] getHeight]} continue
        if {$flipped} {
          lappend lane_straps [list $net [expr {[$lane_box xMax] - [$box xMax]}] \
            [expr {[$lane_box xMax] - [$box xMin]}] [$lane_box xMin]]
        } else {
          lappend lane_straps [list $net [expr {[$lane_box xMin] + [$box xMin]}] \
            [expr {[$lane_box xMin] + [$box xMax]}] [$lane_box xMin]]
        }
      }
    }
  }
}
set lane_straps [lsort -unique $lane_straps]

# Pick the spine straps
# Every second lane strap of each net in each lane column is continued
# through the spine, so that north and south lanes share one strap. The
# straps stop short of the lanes in pdngen and are joined to the lane pins
# once the blockages are gone.
set spine_straps {}
foreach net {VDD VSS} {
  set count [dict create]
  foreach strap [lsort -integer -index 1 $lane_straps] {
    lassign $strap strap_net left right column
    if {$strap_net ne $net} continue
    dict incr count $column
    if {[dict get $count $column] % 2 == 1} {
      lappend spine_straps $strap
    }
  }
}
puts [format "pdn: %d of %d lane straps continue through the spine" [llength $spine_straps] [llength $lane_straps]]

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
  -offset $tm2_offset -extend_to_core_ring

# Column straps
# The column keeps pairs on a 100 um pitch up to 10 um short of the lanes.
set core_left [expr {[$core xMin] / double($dbu)}]
set column_right [expr {$lane_west / double($dbu) - 10.0 - $core_left}]
foreach {net offset} {VSS 20.0 VDD 70.0} {
  set count [expr {int(floor(($column_right - $tm1_width / 2.0 - $offset) / $tm1_pitch)) + 1}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $offset \
    -number_of_straps $count -nets $net
}

# Channel strap
# VSS runs the full height of the channel between the lane columns.
set channel_left $lane_west
set channel_right [$core xMax]
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$box xMin] == $lane_west} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
}
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -number_of_straps 1 -nets VSS \
  -offset [expr {($channel_left + $channel_right) / 2.0 / $dbu - $core_left}]

# Spine straps
foreach strap $spine_straps {
  lassign $strap net left right
  add_pdn_stripe -grid core -layer TopMetal1 -width [expr {($right - $left) / double($dbu)}] \
    -pitch $tm1_pitch -number_of_straps 1 -nets $net \
    -offset [expr {($left + $right) / 2.0 / $dbu - $core_left}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Upright SRAM
# Metal5 straps cross the Metal4 supply pins and reach the TopMetal1 pairs.
# The straps stand in VDD and VSS pairs every 20 um, which leaves 13 um
# gaps where spine signals cross the SRAM on Metal5. With a strap every
# 5 um the global router found no Metal5 track across it, and spine nets
# went round the south lane row.
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells [list $cosine_sram] \
  -orient {R0 R180 MX MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -spacing 3.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Turned SRAMs
# Their supply pins run east to west, so the column's TopMetal1 pairs cross
# them directly.
define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells [list $window_sram $previous_sram] \
  -orient {R90 R270 MXR90 MYR90} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

# Lanes
# The lanes' TopMetal1 straps are their supply pins, joined from TopMetal2.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells fit_lane \
  -orient {R0 R180 MX MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
