# Floorplan and scan flops

source flow/scripts/common.tcl

# Read the netlist
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set_parasitic_estimates $platform_dir $tech_lef {slow fast}
puts "floorplan: linked $design"

# Drop the synthesis buffers
# Only buffers from synthesis exist at this point, so stripping every buffer
# is safe here and nowhere later.
if {$remove_abc_buffers} {
  remove_buffers
}

# Swap flops for scan flops
# Do it before the power grid exists, since scan_replace fails after that.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
puts "floorplan: scan flops in place"

# Open the inferred clock gates in shift
# Synthesis tied their scan enable low, which would stop the shift clock
# at every gate whose enable is low.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set reconnected 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable_net
  incr reconnected
}
puts "floorplan: $reconnected clock gates take scan_en"

# Size the core from the cell area
# The core width is an even number of sites, so that the center of the die
# lies on a Metal2 track for the clock pin.
lassign [cell_summary] counts areas
set cell_area [expr {[dict get $areas cells] + [dict get $areas macros]}]
set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
if {[info exists die_size]} {
  # Allow for rounding, since an exact count of sites can come out just short
  lassign $die_size die_width die_height
  set core_width [expr {$site_width * floor(($die_width - 2 * $margin_x) / $site_width + 1e-6)}]
  set core_height [expr {$row_height * floor(($die_height - 2 * $margin_y) / $row_height + 1e-6)}]
} else {
  set core_area [expr {$cell_area / $core_utilization}]
  set core_width [expr {2 * $site_width * round(sqrt($core_area / $core_aspect) / $site_width / 2)}]
  set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
}
puts [format "floorplan: cells and macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make routing tracks
# Metal1 to Metal5 use the cells' own grid of 0.48 by 0.42 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

close_stage 2_floorplan
