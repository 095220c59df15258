# Power of the flat design from pin activity

set top_netlist $::env(POWER_TOP_NETLIST)
set lane_netlist $::env(POWER_LANE_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set lane_spef $::env(POWER_LANE_SPEF)
set activity_file $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
set lane_master fit_lane
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the typical views
# The lane's own Liberty is left out, so that its netlist links in its place.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $pdk/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design karlo_tfm
set lanes [get_cells -filter "ref_name == $lane_master" *]
puts "power: linked karlo_tfm with [llength $lanes] lanes from $lane_netlist"
if {[llength $lanes] == 0} {
  puts "power: FAIL no $lane_master instance in $top_netlist"
  exit 1
}

# Read the parasitics
if {$top_spef eq "" && $lane_spef eq ""} {
  puts "power: no parasitics, pin capacitance only"
} else {
  read_spef $top_spef
  puts "power: read $top_spef"
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
    puts "power: read $lane_spef for [get_full_name $lane]"
  }

  # Find drivers without parasitics
  # The clock tree's dummy loads drive no net, so only drivers with loads
  # count. A name that does not resolve counts too.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  set examples {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *annotated* $name]} {
      continue
    }
    set loads 1
    set nets {}
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set nets [get_nets -quiet -of_objects $pins]
    } elseif {[llength [get_ports -quiet $name]]} {
      set nets [get_nets -quiet $name]
    }
    if {[llength $pins] || [llength $nets]} {
      set loads [expr {[llength $nets] ? [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]] : 0}]
    }
    if {$loads} {
      incr unannotated
      if {[llength $examples] < 10} {
        lappend examples $name
      }
    }
  }
  puts "power: parasitics missing on $unannotated loaded drivers"
  if {$unannotated} {
    puts "power: drivers without parasitics, for example: [join $examples {, }]"
  }
}

# Read the functional constraints
set sdc_mode func
source constraints/karlo_tfm/func.sdc
puts "power: clocks [join [lmap clock [all_clocks] {format "%s %.2f ns" [get_full_name $clock] [get_property $clock period]}] {, }]"

# Load the activity of every cell pin
set channel [open $activity_file]
set activity [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] instance pin density duty
  dict set activity $instance $pin [list $density $duty]
}
close $channel
puts "power: [dict size $activity] instances in $activity_file"

# Annotate leaf pins by object
# Instance names hold '/' from the flattened hierarchy, which neither
# read_saif nor a get_pins pattern takes apart reliably.
set annotated 0
set missing 0
set missing_examples {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set name [get_full_name $inst]
  set known [dict exists $activity $name]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    set port [get_property $pin name]
    if {$known && [dict exists $activity $name $port]} {
      lassign [dict get $activity $name $port] density duty
      sta::set_power_pin_activity $pin $density $duty
      incr annotated
    } else {
      incr missing
      if {[llength $missing_examples] < 10} {
        lappend missing_examples "$name/$port"
      }
    }
  }
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
puts [format "power: annotated %d of %d cell pins (%.2f%%)" $annotated [expr {$annotated + $missing}] $coverage]
if {$missing} {
  puts "power: pins without activity, for example: [join $missing_examples {, }]"
}

# Report by group
report_power -format json -digits 6 > $report_file
report_power -digits 4
puts "power: coverage $coverage"
puts "power: wrote $report_file"
