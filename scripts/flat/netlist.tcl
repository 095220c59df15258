# Flat timing inputs from one database

set database $::env(FLAT_ODB)
read_db $database
set block [ord::get_db_block]
puts "flat: read $database"

# Write the netlist without cells that have no signal pin
# Antenna diodes stay in, because the extracted nets run through their pins,
# and without them the wire beyond a diode is cut off from its driver.
if {[info exists ::env(FLAT_NETLIST)]} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
  puts "flat: wrote $::env(FLAT_NETLIST), [llength [$block getInsts]] instances less [llength $physical] cell types without signal pins ([join $physical {, }])"
}

# Extract parasitics of a routed database
if {[info exists ::env(FLAT_SPEF_OUT)]} {
  if {![grt::have_detailed_route $block]} {
    puts "flat: $database is not routed, so no SPEF is extracted"
    exit
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF_OUT)
  puts "flat: wrote $::env(FLAT_SPEF_OUT)"
}
