# Hand-off views

set level $::env(VIEW_LEVEL)
set kind $::env(VIEW_KIND)
set views $::env(VIEW_DIR)
set database $::env(VIEW_ODB)
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# The kit's extraction rules, which both levels' flows and sign-off use.
# With the platform's, the lane's view read its clock tree and its output
# paths faster than flat timing did.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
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
source flow/scripts/parasitics.tcl
restore_cut_resistances $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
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

    # Open the supply taps
    # A level that names a tap layer has its supply pins there, and the
    # abstract's obstruction on that layer covers them. Each tap is cut out
    # of it, one spacing wider than the pin and up to the die edge beyond,
    # so that the next level's straps reach the taps from outside.
    if {[info exists ::env(VIEW_TAP_LAYER)]} {
        set tap_layer $::env(VIEW_TAP_LAYER)
        set spacing 1.64
        set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
            [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
        set windows {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND}} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $tap_layer} continue
                    set x0 [expr {[$box xMin] / double($dbu) - $spacing}]
                    set x1 [expr {[$box xMax] / double($dbu) + $spacing}]
                    set y0 [expr {[$box yMin] / double($dbu) - $spacing}]
                    set y1 [expr {[$box yMax] / double($dbu) + $spacing}]
                    # Run the window to the nearest die edge
                    set edges [list [expr {$y0 - [lindex $die_box 1]}] south [expr {[lindex $die_box 3] - $y1}] north \
                        [expr {$x0 - [lindex $die_box 0]}] west [expr {[lindex $die_box 2] - $x1}] east]
                    switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
                        south { set y0 [lindex $die_box 1] }
                        north { set y1 [lindex $die_box 3] }
                        west { set x0 [lindex $die_box 0] }
                        east { set x1 [lindex $die_box 2] }
                    }
                    lappend windows [list $x0 $y0 $x1 $y1]
                }
            }
        }
        if {![llength $windows]} {
            error "views: no supply pin on $tap_layer"
        }
        set channel [open $views/$level.lef]
        set lines [split [read $channel] "\n"]
        close $channel
        set output {}
        set in_obstruction 0
        set layer ""
        set cut 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstruction 1
            } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
                set in_obstruction 0
            } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            } elseif {$in_obstruction && $layer eq $tap_layer
                      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent rx0 ry0 rx1 ry1]} {
                set pieces [list [list $rx0 $ry0 $rx1 $ry1]]
                foreach window $windows {
                    lassign $window wx0 wy0 wx1 wy1
                    set kept {}
                    foreach piece $pieces {
                        lassign $piece px0 py0 px1 py1
                        if {$wx0 >= $px1 || $wx1 <= $px0 || $wy0 >= $py1 || $wy1 <= $py0} {
                            lappend kept $piece
                            continue
                        }
                        incr cut
                        if {$wx0 > $px0} { lappend kept [list $px0 $py0 $wx0 $py1] }
                        if {$wx1 < $px1} { lappend kept [list $wx1 $py0 $px1 $py1] }
                        set mx0 [expr {max($px0, $wx0)}]
                        set mx1 [expr {min($px1, $wx1)}]
                        if {$wy0 > $py0} { lappend kept [list $mx0 $py0 $mx1 $wy0] }
                        if {$wy1 < $py1} { lappend kept [list $mx0 $wy1 $mx1 $py1] }
                    }
                    set pieces $kept
                }
                foreach piece $pieces {
                    lappend output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
                }
                continue
            }
            lappend output $line
        }
        set channel [open $views/$level.lef w]
        puts -nonewline $channel [join $output "\n"]
        close $channel
        puts "views: [llength $windows] supply taps on $tap_layer cut out of $cut obstructions"
    }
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
# The corner's copy of the SPEF carries its capacitance scale.
if {![grt::have_detailed_route $block]} {
    error "views: $database is not routed"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${level}_$kind.spef
read_spef [corner_spef $views/${level}_$kind.spef $corner]
file delete $views/${level}_$kind.spef [file rootname $views/${level}_$kind.spef]_$corner.spef
puts "views: parasitics extracted, capacitance at [dict get $corner_capacitance $corner] of nominal"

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

# Add the mean register clock arrival
# The model gives only the earliest and latest clock tree paths, whose
# midpoint lay 0.4 ns before the lane's register mean in flat timing. The
# next level balances its registers against the mean, which goes into the
# view as a comment line for each clock.
set channel [open $views/${level}_$kind.lib a]
foreach clock [all_clocks] {
    set mean [mean_clock_arrival [get_name $clock]]
    puts $channel [format "/* mean register clock arrival: %s %.4f ns */" [get_name $clock] $mean]
    puts [format "views: mean register clock arrival of %s %.3f ns" [get_name $clock] $mean]
}
close $channel
