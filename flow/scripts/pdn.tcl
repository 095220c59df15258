# Power grid

source flow/scripts/common.tcl
open_stage 4_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect supply pins
# The SRAM array supply VDDARRAY! runs at the core voltage.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the grids
# A level may describe its own grids in a script of its own. The default is
# the lane's grid.
if {[info exists pdn_grid_script]} {
  source $pdn_grid_script
} else {
  # Place the straps symmetrically
  # VDD straps are centered on the die's vertical center line and every pitch
  # from it, and VSS straps halfway between, so that a mirrored copy has the
  # same net at every strap position.
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set die [$block getDieArea]
  set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set half_width [expr {$pdn_strap_width / 2.0}]
  set vdd_first [expr {$center - $pdn_strap_pitch * floor(($center - $core_left - $half_width) / $pdn_strap_pitch)}]
  set vss_first [expr {$center - $pdn_strap_pitch / 2.0 - $pdn_strap_pitch * floor(($center - $pdn_strap_pitch / 2.0 - $core_left - $half_width) / $pdn_strap_pitch)}]
  set vdd_offset [expr {$vdd_first - $core_left}]
  set vss_offset [expr {$vss_first - $core_left}]
  puts [format "pdn: %s straps %.1f um wide every %.1f um, VDD from %.2f um, VSS from %.2f um" \
    $pdn_strap_layer $pdn_strap_width $pdn_strap_pitch $vdd_first $vss_first]

  # Build the core grid
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
  add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
  add_pdn_stripe -grid core -layer $pdn_strap_layer -width $pdn_strap_width -pitch $pdn_strap_pitch \
    -offset $vdd_offset -nets VDD -extend_to_boundary
  add_pdn_stripe -grid core -layer $pdn_strap_layer -width $pdn_strap_width -pitch $pdn_strap_pitch \
    -offset $vss_offset -nets VSS -extend_to_boundary

  # Add edge straps
  # Metal1 rails beyond a net's outermost strap are fed from one end only.
  # Each net whose outermost strap lies more than a quarter pitch from the
  # core edge gets one more strap at each edge, the farther net outside.
  set gaps [list [list VDD [expr {$vdd_first - $half_width - $core_left}]] \
                 [list VSS [expr {$vss_first - $half_width - $core_left}]]]
  set inset $half_width
  foreach entry [lsort -real -decreasing -index 1 $gaps] {
    lassign $entry net gap
    if {$gap <= $pdn_strap_pitch / 4.0} {
      continue
    }
    add_pdn_stripe -grid core -layer $pdn_strap_layer -width $pdn_strap_width \
      -pitch [expr {$core_right - $core_left - 2 * $inset}] -offset $inset \
      -number_of_straps 2 -nets $net -extend_to_boundary
    puts [format "pdn: %s edge straps %.2f um inside the core, %.2f um from the next" $net [expr {$inset - $half_width}] $gap]
    set inset [expr {$inset + $pdn_strap_width + 4.0}]
  }
  add_pdn_connect -grid core -layers [list Metal1 $pdn_strap_layer]

  # Build the SRAM grid
  # Horizontal straps cross the macro's upright Metal4 supply pins.
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $sram] \
    -orient {R0 R180 MX MY} -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid sram -layer $pdn_macro_layer -width $pdn_macro_width -pitch $pdn_macro_pitch -offset 2.0
  add_pdn_connect -grid sram -layers [list Metal4 $pdn_macro_layer]
  add_pdn_connect -grid sram -layers [list $pdn_macro_layer $pdn_strap_layer]
}

pdngen
puts "pdn: grid built"

# Add what the level draws on the built grid
if {[info exists pdn_finish_script]} {
  source $pdn_finish_script
}

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

close_stage 5_pdn
