# Hand-off parasitics

set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_ODB)
set folder $::env(HANDOFF_DIR)
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
puts "handoff: $level parasitics from $database"

read_db $database
if {![grt::have_detailed_route [ord::get_db_block]]} {
    error "handoff: $database is not routed"
}

# Read the cut resistances of the technology LEF
set cut_ohms [dict create]
set layer ""
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_ohms $layer $ohms
    }
}
close $lef

# Restore them in this session
# The database carries the platform's setRC.tcl values, 2 ohm a cut on Via1
# to Via4 against the LEF's 20, so they are set again before extraction.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    if {![dict exists $cut_ohms [$layer getName]]} {
        error "handoff: no resistance for cut layer [$layer getName] in $tech_lef"
    }
    $layer setResistance [dict get $cut_ohms [$layer getName]]
}
puts "handoff: cut resistances from $tech_lef: $cut_ohms"

# Extract at nominal
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $folder/${level}_rcnom.spef
puts "handoff: wrote $folder/${level}_rcnom.spef"

# Write the maximum and minimum RC corners
# Capacitance is scaled by 1.12 and 0.88 of nominal and resistance is kept.
# Each adjust_rc scales the values as extracted, not the last adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $folder/${level}_rcmax.spef
puts "handoff: wrote $folder/${level}_rcmax.spef"
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $folder/${level}_rcmin.spef
puts "handoff: wrote $folder/${level}_rcmin.spef"
