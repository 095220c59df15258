# Antenna rounds and marker clean-up of the routed patch

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source eco/routing.tcl
open_clocked_stage 9_thin_routed.odb
lassign [set_layers_from_block] lowest highest
set block [ord::get_db_block]
set prefix eco_thin_

# List the release cells that the patch kept
# Every cell that the patch made is named with the prefix.
set release_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${prefix}* $name] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set release_cells $name 1
  }
}
set channel [open $build_dir/reports/9_thin_release_cells.txt w]
puts $channel [join [lsort [dict keys $release_cells]] \n]
close $channel
puts "eco: [dict size $release_cells] release cells kept"

# Finish the route in a session of its own
# The antenna repair stopped on a segmentation fault in the session that
# made the patch, so it runs here on the saved route.
set_eco_route_adjustments
route_until_clean 9_thin_clean

# Name the router's antenna diodes as new cells
name_new_cells $release_cells $prefix
write_db $build_dir/9_thin_patch.odb
puts "eco: wrote $build_dir/9_thin_patch.odb"
