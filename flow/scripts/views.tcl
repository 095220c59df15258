# Hand-off views

set level $::env(VIEW_LEVEL)
set kind $::env(VIEW_KIND)
set views $::env(VIEW_DIR)
set database $::env(VIEW_ODB)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set corner_files [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_files $kind] && $kind ni {lef netlist sdc}} {
    error "views: unknown view $kind"
}
puts "views: $level $kind view from $database"

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the abstract
# A level that names a strap layer is blocked over its whole outline on the
# layers below, except a 1 um band at the port edge, and on the strap layer
# between its supply straps only, which stay open for the next level's vias.
if {$kind eq "lef"} {
    if {[info exists ::env(VIEW_STRAP_LAYER)]} {
        set strap_layer [$tech findLayer $::env(VIEW_STRAP_LAYER)]
        set band [expr {round(1.0 * $dbu)}]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$strap_layer getRoutingLevel]} continue
            odb::dbObstruction_create $block $layer \
                [$die xMin] [expr {[$die yMin] + $band}] [$die xMax] [$die yMax]
        }
        set spans {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $strap_layer} { lappend spans [list [$box xMin] [$box xMax]] }
                }
            }
        }
        set spacing [expr {round(1.64 * $dbu)}]
        set left [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span strap_left strap_right
            if {$strap_left - $spacing > $left} {
                odb::dbObstruction_create $block $strap_layer $left [$die yMin] [expr {$strap_left - $spacing}] [$die yMax]
            }
            set left [expr {max($left, $strap_right + $spacing)}]
        }
        if {$left < [$die xMax]} {
            odb::dbObstruction_create $block $strap_layer $left [$die yMin] [$die xMax] [$die yMax]
        }
        puts "views: [llength $spans] supply straps on [$strap_layer getName] left open"
    }
    write_abstract_lef $views/$level.lef
    puts "views: wrote $views/$level.lef"
    exit
}

# Write the netlist, parasitics and pin order
if {$kind eq "netlist"} {
    write_verilog $views/$level.v
    puts "views: wrote $views/$level.v"
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views/$level.spef
    puts "views: wrote $views/$level.spef"
    set pins [open $views/${level}_pins.csv w]
    puts $pins "pin,direction,layer,edge,x_um,y_um"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set edges [dict create \
            west [expr {$x - [$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu) - $x}] \
            south [expr {$y - [$die yMin] / double($dbu)}] north [expr {[$die yMax] / double($dbu) - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
        set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
            [[$shape getTechLayer] getName] $edge $x $y]
    }
    close $pins
    puts "views: wrote $views/${level}_pins.csv"
    exit
}

# Load one corner
# Hardened blocks inside the level are read from their views of the same
# corner.
set corner [expr {$kind eq "sdc" ? "slow" : $kind}]
lassign [dict get $corner_files $corner] stdcell_name sram_corner
read_liberty $stdcell_lib/$stdcell_name.lib
foreach sram [glob -nocomplain $sram_lib/RM_IHPSG13_1P_*_$sram_corner.lib] {
    set master [regsub "_$sram_corner.lib" [file tail $sram] ""]
    if {[[ord::get_db] findMaster $master] ne "NULL"} { read_liberty $sram }
}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
    foreach lib $::env(VIEW_BLOCK_LIBS) {
        read_liberty [string map [list CORNER $corner] $lib]
    }
}

# Extract parasitics of the routed level
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {![grt::have_detailed_route $block]} {
    error "views: $database is not routed"
}
extract_parasitics -ext_model_file $rcx_rules
puts "views: parasitics extracted"

# Write the functional constraints as the tree leaves them
if {$kind eq "sdc"} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc -no_timestamp $views/$level.sdc
    puts "views: wrote $views/$level.sdc"
    exit
}

# Read the functional constraints without their driving cell
# write_timing_model would count the driving cell of the clock port into
# every arc, so set_driving_cell is made a no-op for this session. The clock
# is propagated through the level's tree, so that the arcs hold its
# insertion delay and the clock tree path gives it to the next level.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell

# Write the timing model
# The source latency stays out of the model, because the next level's tree
# drives the clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$kind $views/${level}_$kind.lib
puts "views: wrote $views/${level}_$kind.lib"
