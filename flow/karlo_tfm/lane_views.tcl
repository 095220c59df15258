# Lane abstract and timing views

set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS_DIR)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_files $corner] && $corner ne "lef"} {
    error "lane_views: unknown corner $corner"
}
puts "lane_views: fit_lane $corner view from $::env(LANE_ODB)"

read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the abstract
# The lane's own routing layers are blocked over the whole outline except a
# 1 um band at the port edge. TopMetal1 is blocked between the supply straps
# only, which stay open for the top's vias.
if {$corner eq "lef"} {
    set band [expr {round(1.0 * $dbu)}]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$die xMin] [expr {[$die yMin] + $band}] [$die xMax] [$die yMax]
    }
    set top_layer [$tech findLayer TopMetal1]
    set spans {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $top_layer} { lappend spans [list [$box xMin] [$box xMax]] }
            }
        }
    }
    set spacing [expr {round(1.64 * $dbu)}]
    set left [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span strap_left strap_right
        if {$strap_left - $spacing > $left} {
            odb::dbObstruction_create $block $top_layer $left [$die yMin] [expr {$strap_left - $spacing}] [$die yMax]
        }
        set left [expr {max($left, $strap_right + $spacing)}]
    }
    if {$left < [$die xMax]} {
        odb::dbObstruction_create $block $top_layer $left [$die yMin] [$die xMax] [$die yMax]
    }
    puts "lane_views: [llength $spans] supply straps on TopMetal1 left open"
    write_abstract_lef $views/fit_lane.lef
    puts "lane_views: wrote $views/fit_lane.lef"
    exit
}

# Load one corner
lassign [dict get $corner_files $corner] stdcell_name sram_corner
read_liberty $stdcell_lib/$stdcell_name.lib
foreach sram [glob -nocomplain $sram_lib/RM_IHPSG13_1P_*_$sram_corner.lib] {
    set master [regsub "_$sram_corner.lib" [file tail $sram] ""]
    if {[[ord::get_db] findMaster $master] ne "NULL"} { read_liberty $sram }
}

# Read the lane constraints without their driving cell
# write_timing_model would count the driving cell of the clock port into
# every arc, so set_driving_cell is made a no-op for this session.
rename set_driving_cell lane_views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(LANE_SDC)
rename set_driving_cell ""
rename lane_views_set_driving_cell set_driving_cell

# Extract parasitics of the routed lane
# A lane that is only placed gets estimates instead.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[grt::have_detailed_route $block]} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    puts "lane_views: parasitics extracted from the routed lane"
} else {
    estimate_parasitics -placement
    puts "lane_views: parasitics estimated from placement"
}

# Write the timing model
# The source latency stays out of the model, because the top's tree drives
# the lane clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fit_lane_$corner $views/fit_lane_$corner.lib
puts "lane_views: wrote $views/fit_lane_$corner.lib"
