# Top-level power grid

set core_height_um [expr {[$core dy] / double($dbu)}]

# Strap sizes
# TopMetal2 pairs run east to west over everything, lanes included, and the
# TopMetal1 pairs run north to south wherever no macro blocks them. The last
# TopMetal2 pair ends 5 um below the core's north edge, where the taps are.
set tm1_width 10.0
set tm1_spacing 40.0
set tm1_pitch 100.0
set tm2_width 10.0
set tm2_spacing 10.0
set tm2_pitch 60.0
set tm2_pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_count [expr {floor(($core_height_um - 5.0 - $tm2_pair) / $tm2_pitch)}]
set tm2_offset [expr {$core_height_um - 5.0 - $tm2_pair - $tm2_count * $tm2_pitch}]
puts [format "pdn: TopMetal1 pairs every %.1f um, TopMetal2 pairs every %.1f um from %.2f um" \
  $tm1_pitch $tm2_pitch $tm2_offset]

# Keep TopMetal1 straps off the lanes
# pdngen draws the core straps over a block's TopMetal1 pins, so each lane is
# covered by a TopMetal1 blockage until the grid is built. The vias from
# TopMetal2 down to the lane pins are still made.
set lane_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fit_lane"} continue
  set box [$inst getBBox]
  lappend lane_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
  -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Upright SRAM
# Metal5 straps cross the Metal4 supply pins and reach the TopMetal1 pairs.
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells [list $cosine_sram] \
  -orient {R0 R180 MX MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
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
