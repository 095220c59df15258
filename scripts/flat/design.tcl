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
# The lane's SPEF is read once for each instance, under its path. A SPEF
# name that the netlist lacks leaves a hole in that net's network, so every
# line the reader prints is kept and fails the run.
set spef_reads {}
if {$top_spef ne ""} {
  lappend spef_reads [list $top_spef]
}
if {$lane_spef ne ""} {
  foreach lane $lane_names {
    lappend spef_reads [list -path $lane $lane_spef]
  }
}
set spef_findings {}
foreach arguments $spef_reads {
  set text [captured { read_spef {*}$arguments }]
  lappend spef_findings {*}[lsearch -all -inline -not [split [string trim $text] \n] {}]
}
puts "flat: read [llength $spef_reads] SPEF files, [llength $spef_findings] reader findings"
foreach line [lrange $spef_findings 0 4] {
  puts "flat: read_spef: $line"
}
set parasitics [expr {$top_spef ne "" && $lane_spef ne ""}]
set without [lmap {level spef} [list karlo_tfm $top_spef fit_lane $lane_spef] {expr {$spef eq "" ? $level : [continue]}}]
if {!$parasitics} {
  puts "flat: timing WITHOUT parasitics of [join $without { and }]"
}

# Find a driver of the annotation report
proc find_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    error "flat: driver $name of the annotation report is not in the netlist"
  }
  return $pin
}

# Count the pins a driver reaches through wires
proc wire_loads {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

# Read the annotation report
set text [captured { report_parasitic_annotation -report_unannotated }]
set counts [dict create]
set section ""
set unannotated {}
set partial [dict create]
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    dict set partial $name {}
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> load]} {
    dict lappend partial $name $load
  } elseif {[string trim $line] ne ""} {
    error "flat: unread line in the annotation report: $line"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated]
    || [dict get $counts "partially unannotated"] != [dict size $partial]} {
  error "flat: the annotation report lists other counts than it states"
}

# Sort the drivers without parasitics
# Clock tree dummy loads and unused input bits drive no pin, so they have no
# net to extract. They are listed and pass. Every other driver must have its
# whole network.
set open_drivers {}
set missing {}
foreach name $unannotated {
  set pin [find_driver $name]
  set loads [wire_loads $pin]
  if {$loads} {
    lappend missing "$name ($loads loads)"
  } elseif {[$pin is_top_level_port]} {
    lappend open_drivers [list $name "input port without load"]
  } else {
    lappend open_drivers [list $name "open output of [[[$pin instance] cell] name]"]
  }
}
set ports [llength [lsearch -all -index 1 $open_drivers "input port*"]]
set kind_counts "[expr {[llength $open_drivers] - $ports}] open outputs, $ports input ports"
puts "flat: parasitics missing at [llength $missing] drivers with loads, partial at [dict size $partial],\
  [llength $spef_findings] SPEF lines unmatched; [llength $open_drivers] drivers drive no pin ($kind_counts)"

# List the drivers
set parasitics_report $reports/$::env(FLAT_SESSION).parasitics
set channel [open $parasitics_report w]
puts $channel "Parasitic annotation, mode $mode, corner $corner"
puts $channel "top SPEF: [expr {$top_spef eq "" ? "NONE" : $top_spef}]"
puts $channel "lane SPEF: [expr {$lane_spef eq "" ? "NONE" : $lane_spef}], read under [join $lane_names {, }]"
puts $channel "\nDrivers with loads and no parasitics: [llength $missing]"
foreach name $missing {
  puts $channel "  $name"
}
puts $channel "\nDrivers whose network misses some loads: [dict size $partial]"
dict for {name loads} $partial {
  puts $channel "  $name: [join $loads {, }]"
}
puts $channel "\nSPEF reader findings: [llength $spef_findings]"
foreach line $spef_findings {
  puts $channel "  $line"
}
puts $channel "\nDrivers that drive no pin and so have no net to extract: [llength $open_drivers]"
foreach entry $open_drivers {
  puts $channel [format "  %-40s %s" {*}$entry]
}
close $channel

# Keep the figures and a few names
set samples [lrange $missing 0 2]
dict for {name loads} $partial {
  if {[llength $samples] >= 5} break
  lappend samples "$name (partial, [lindex $loads 0])"
}
if {[llength $spef_findings]} {
  lappend samples [lindex $spef_findings 0]
}
set annotation [dict create parasitics $parasitics without_parasitics [expr {$parasitics ? "none" : [join $without { and }]}] \
  unannotated [llength $missing] partial [dict size $partial] spef_findings [llength $spef_findings] \
  open_drivers [llength $open_drivers] parasitic_sample [expr {[llength $samples] ? [join $samples {; }] : "none"}]]
foreach name [lrange $missing 0 9] {
  puts "flat: no parasitics at $name"
}
foreach name [lrange [dict keys $partial] 0 9] {
  puts "flat: partial parasitics at $name, missing [join [dict get $partial $name] {, }]"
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
