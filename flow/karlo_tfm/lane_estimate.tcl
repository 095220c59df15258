# Estimated lane abstract

set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
puts "lane_estimate: fit_lane outline $width x $height um"

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_verilog $::env(LANE_PORTS)
link_design fit_lane

# Size the outline
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site CoreSite
source $::env(PLATFORM_DIR)/make_tracks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Place the clock port
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name clk -layer Metal4 -location "[expr {$width / 2.0}] 0" -pin_size {0.2 0.72}

# Place the signal ports
# Keep them in the middle half of the south edge, which faces the spine in
# every orientation that the top uses.
set quarter [expr {$width / 4.0}]
set_io_pin_constraint -region "bottom:$quarter-[expr {3 * $quarter}]" -pin_names [get_ports *]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1.92 -corner_avoidance 0

# Add the supply straps
# Pairs of TopMetal1 straps run the full height, symmetric about the center
# line, as the hardened lane provides them.
set strap_layer [$tech findLayer TopMetal1]
set strap_width 10.0
set pair_pitch 150.0
set pairs [expr {int(($width - 2 * $strap_width) / $pair_pitch)}]
set first [expr {($width - ($pairs - 1) * $pair_pitch) / 2.0}]
foreach {name type offset} {VDD POWER -15.0 VSS GROUND 15.0} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
    set bpin [odb::dbBPin_create $bterm]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set center [expr {$first + $pair * $pair_pitch + $offset}]
        set left [expr {round(($center - $strap_width / 2) * $dbu)}]
        set right [expr {round(($center + $strap_width / 2) * $dbu)}]
        odb::dbBox_create $bpin $strap_layer $left 0 $right [expr {round($height * $dbu)}]
    }
    $bpin setPlacementStatus FIRM
}
puts "lane_estimate: $pairs supply strap pairs on TopMetal1"

# Block the routing layers
# Start the obstructions 2 um inside the south edge to leave the pins open.
set bottom [expr {round(2.0 * $dbu)}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] 0 $bottom [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

write_abstract_lef $::env(LANE_LEF)
puts "lane_estimate: wrote $::env(LANE_LEF)"
