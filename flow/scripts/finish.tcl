# Fill and stream out

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_clocked_stage [expr {[info exists ::env(FLOW_STAGE_INPUT)] ? $::env(FLOW_STAGE_INPUT) : "9_route.odb"}]

# Remove tie cells that drive nothing
# Scan stitching and the rewired clock-gate enables leave tie cells without
# loads. The one that tied a scan output keeps the port's name on its net,
# which the final netlist would show as a second driver of the port.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      break
    }
  }
}
puts "finish: $removed unloaded tie cells removed"

# Fill the rows
filler_placement $fill_cells
check_placement
global_connect
puts "finish: rows filled"

# Write the final database
set final_odb $build_dir/6_final.odb
set final_def $build_dir/6_final.def
set final_gds $build_dir/6_final.gds
write_db $final_odb
write_def $final_def
write_verilog $build_dir/6_final.v
puts "flow: wrote $final_odb"

# Make the layout technology
# The .lyt finds its LEFs relative to the DEF, so it is made next to the
# DEF. A GDS streamed with wrong LEF paths loses its vias with warnings only.
set lyt $build_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $lyt \
  --lef-files $tech_lef $stdcell_lef {*}$macro_lefs \
  --reference-dir $build_dir --map-files $platform_dir/sg13g2.map
puts "finish: wrote $lyt"

# Stream the GDS with the kit's layer map
# The SRAM views hold empty bit-cell placeholders, which are let through.
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds {*}$macro_gds]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete $final_gds
puts "finish: streaming $final_gds"
set stream_log $build_dir/logs/10_finish_stream.log
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$final_def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$final_gds -rd tech_file=$lyt -rd layer_map=$platform_dir/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log} message]} {
  error "flow: GDS stream failed, see $stream_log: $message"
}
set channel [open $stream_log]
set stream_messages [read $channel]
close $channel
if {[regexp -line {^\[ERROR\].*$|^.*[Ww]arning.*(LEF|via|VIA).*$} $stream_messages line]} {
  error "flow: GDS stream reports: $line"
}
puts "flow: wrote $final_gds ([file size $final_gds] bytes)"

# Report timing from extracted parasitics
extract_and_annotate $build_dir/6_final.spef
report_stage 10_finish
report_corners 10_finish
report_clock_arrival 10_finish
