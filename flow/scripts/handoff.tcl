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

# Restore the cut resistances of the technology LEF
source flow/scripts/parasitics.tcl
set cut_ohms [restore_cut_resistances $tech_lef]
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
