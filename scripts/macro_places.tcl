# Macro places of a level

# Writes each macro's instance, master, origin and orientation, which the
# floorplan check compares with a drop-in build.
read_db $::env(MACRO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(MACRO_CSV) w]
puts $channel "# Written by scripts/macro_places.tcl from $::env(MACRO_SOURCE)"
puts $channel "instance,master,x_um,y_um,orient"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $channel
puts "macro_places: wrote $::env(MACRO_CSV)"
