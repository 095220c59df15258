# Flat design for one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set top_spef [string map [list CORNER [dict get $corner_names $corner]] $::env(FLAT_TOP_SPEF)]
set lane_spef [string map [list CORNER [dict get $corner_names $corner]] $::env(FLAT_LANE_SPEF)]
set started [clock seconds]

# Capture what a command reports
# OpenSTA's with_output_to_variable swallows errors, so this one passes them
# on and runs the script in the caller's scope.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    return -options $options $message
  }
  return $text
}

# Write the figures of the session
# The driver reads them, so the file exists only once every figure is known.
proc write_figures {figures} {
  dict set figures seconds [expr {[clock seconds] - $::started}]
  set channel [open $::reports/$::env(FLAT_SESSION).result w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
}

# Pick the corner's views
# The SRAMs' fast view is characterized at -55 C, and sign-off reads it for
# the fast corner.
set corner_views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_views $corner]} {
  error "flat: unknown corner $corner"
}
lassign [dict get $corner_views $corner] stdcell_view sram_view
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the libraries
read_liberty $library/sg13g2_stdcell/lib/$stdcell_view.lib
set srams {}
foreach netlist [list $top_netlist $lane_netlist] {
  set channel [open $netlist]
  lappend srams {*}[regexp -all -inline {RM_IHPSG13_1P_\w+_bm_bist} [read $channel]]
  close $channel
}
foreach sram [lsort -unique $srams] {
  read_liberty $library/sg13g2_sram/lib/${sram}_$sram_view.lib
}
puts "flat: $stdcell_view with [llength [lsort -unique $srams]] SRAM views at $sram_view"

# Link both levels
read_verilog $lane_netlist
read_verilog $top_netlist
link_design karlo_tfm
set lanes [get_cells -filter "ref_name == fit_lane" *]
if {![llength $lanes]} {
  error "flat: karlo_tfm holds no fit_lane instance"
}
foreach lane $lanes {
  if {![llength [get_cells [get_full_name $lane]/*]]} {
    error "flat: [get_full_name $lane] is linked as a black box"
  }
}
set lane_names [lsort [lmap lane $lanes {get_full_name $lane}]]
puts "flat: linked karlo_tfm with [llength $lanes] lanes ([join $lane_names {, }])"

# Read parasitics
# The lane's SPEF is read once for each instance, under its path.
set parasitics 1
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$lane_spef ne ""} {
  foreach lane $lane_names {
    read_spef -path $lane $lane_spef
  }
}
if {$top_spef eq "" || $lane_spef eq ""} {
  set parasitics 0
  set missing [lmap {level spef} [list karlo_tfm $top_spef fit_lane $lane_spef] {expr {$spef eq "" ? $level : [continue]}}]
  puts "flat: NOTE timing WITHOUT parasitics of [join $missing { and }]"
}

# Count drivers without parasitics
# Drivers of nets without loads, such as the tree's dummy loads, are counted
# too, so a few hundred of them are normal.
set text [captured { report_parasitic_annotation }]
if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts "flat: $unannotated drivers without parasitics"
} else {
  error "flat: no parasitic annotation report"
}

# Read the mode's constraints
# With clock_tree_built set, the port budgets count from the mean register
# arrival of this flat design, as in a session after the tree.
set ::clock_tree_built 1
set text [captured { read_sdc constraints/karlo_tfm/$mode.sdc }]
if {[regexp {Warning|Error} $text]} {
  puts $text
  error "flat: constraints/karlo_tfm/$mode.sdc reads with warnings"
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "flat: $mode constraints read, clocks propagated, 5% derate, [expr {[clock seconds] - $started}] s"
