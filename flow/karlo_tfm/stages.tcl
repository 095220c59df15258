# Top-level stage settings

set design karlo_tfm
set ::env(KARLO_TFM_CONSTRAINTS) [file normalize constraints/karlo_tfm]
set flow_sdc flow/karlo_tfm/flow.sdc
set strict_constraints 1

# Views
set stdcell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set window_sram RM_IHPSG13_1P_256x16_c2_bm_bist
set cosine_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set previous_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set srams [list $window_sram $cosine_sram $previous_sram]
set macro_lefs {}
set slow_libs [list $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
set lane_build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/fit_lane"}]
set macro_gds [list $lane_build/6_final.gds]
foreach sram $srams {
  lappend macro_lefs $sram_dir/lef/$sram.lef
  lappend macro_gds $sram_dir/gds/$sram.gds
  lappend slow_libs $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# Lane views
# The placed lane's abstract and timing views are used once they exist, and
# until then an estimated abstract without timing.
set lane_views $lane_build/views
if {[file exists $lane_views/fit_lane.lef]} {
  set lane_lef $lane_views/fit_lane.lef
  lappend slow_libs $lane_views/fit_lane_slow.lib
  lappend fast_libs $lane_views/fit_lane_fast.lib
} else {
  set lane_lef build/karlo_tfm/fit_lane_estimate.lef
}
lappend macro_lefs $lane_lef
set lane_file [open $lane_lef]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lane_file] -> lane_width lane_height]} {
  error "stages: no SIZE in $lane_lef"
}
close $lane_file

# Outline
# Two lane rows and the spine set the core height. The die is twice as wide
# as tall, unless the minimum column, both lanes and their channel need more.
set site_width 0.48
set row_height 3.78
set core_margin 17.5
set margin_x [expr {$site_width * ceil($core_margin / $site_width)}]
set margin_y [expr {$row_height * ceil($core_margin / $row_height)}]
# The spine is 240 um, because at 200 um global routing overflowed 978 times
# around the cosine SRAM and across the lane channel, and at 240 um not once.
set spine_height 240.0
set lane_channel 20.16
set column_min 500.0
set core_height [expr {$row_height * ceil((2 * $lane_height + $spine_height) / $row_height)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {$site_width * ceil(max(2 * $die_height - 2 * $margin_x, $column_min + 2 * $lane_width + $lane_channel) / $site_width)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_size [list $die_width $die_height]
set remove_abc_buffers 1

# Lane array
# Lanes sit flush with the east, north and south core edges, and their port
# edges face the spine.
set east_x [expr {$site_width * floor(($core_width - $lane_width) / $site_width)}]
set west_x [expr {$site_width * floor(($east_x - $lane_channel - $lane_width) / $site_width)}]
set north_y [expr {$row_height * floor(($core_height - $lane_height) / $row_height)}]
set column_width $west_x
set spine_middle [expr {($lane_height + $north_y) / 2.0}]
puts [format "stages: lane %.2f x %.2f um, die %.2f x %.2f um, column %.2f um, spine %.2f um" \
  $lane_width $lane_height $die_width $die_height $column_width [expr {$north_y - $lane_height}]]

# Column and spine memories
# The cosine SRAM sits in the middle of the spine between the lane columns.
# The previous-line SRAM is turned upright against the north end of the
# west edge, and the window SRAM against the west edge below the input
# pins, both with their pins facing east.
proc macro_size {master} {
  set lef [open $::sram_dir/lef/$master.lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> width height
  close $lef
  return [list $width $height]
}
lassign [macro_size $cosine_sram] cosine_width cosine_height
lassign [macro_size $previous_sram] previous_width previous_height
lassign [macro_size $window_sram] window_width window_height
set cosine_x [expr {$west_x + $lane_width + $lane_channel / 2.0 - $cosine_width / 2.0}]
set cosine_y [expr {$spine_middle - $cosine_height / 2.0}]
set previous_y [expr {$row_height * floor(($core_height - $previous_width) / $row_height)}]
set wave_middle [expr {$previous_y - 60.0}]
set window_y [expr {$row_height * floor(($wave_middle - 60.0 - $window_width) / $row_height)}]

# Scan
set scan_enable scan_en
set scan_chains 4
set scan_clock_chains {clk {8 9 10} pclk {11}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_never_last {*stage1*}

# Macros
set macro_rows {}
set macro_sites [list \
  [dict create master fit_lane index 0 x $west_x y $north_y orient R0] \
  [dict create master fit_lane index 1 x $east_x y $north_y orient MY] \
  [dict create master fit_lane index 2 x $west_x y 0 orient MX] \
  [dict create master fit_lane index 3 x $east_x y 0 orient R180] \
  [dict create master $cosine_sram index 0 x $cosine_x y $cosine_y orient R0] \
  [dict create master $previous_sram index 0 x 0 y $previous_y orient R90] \
  [dict create master $window_sram index 0 x 0 y $window_y orient R90]]
set macro_halo 15.0

# Pins
# Waveform ports face the window unit on the west edge. The APB, output and
# test ports lie along the south edge of the column, and the clock port at
# the southwest corner.
set pin_sides [list \
  [dict create edge west position [expr {$margin_y + $wave_middle}] layer Metal3 pitch 1.26 gap 5.04 center wave_valid groups {
    {wave_ready wave_last}
    {wave_line* wave_column*}
    {wave_data*}
  }] \
  [dict create edge south position [expr {$margin_x + $column_width / 2.0}] layer Metal2 pitch 1.92 gap 7.68 center presetn groups {
    {pclk rst_n test_mode scan_en}
    {apb_*}
    {thk_*}
    {scan_in* scan_out*}
  }] \
  [dict create edge south position [expr {$margin_x + 12.0}] layer Metal2 pitch 1.92 gap 0 center clk groups {}]]

# Power grid
set pdn_grid_script flow/karlo_tfm/grid.tcl
set pdn_finish_script flow/karlo_tfm/taps.tcl
set pdn_rail_width 0.44

# Placement
set place_density 0.60
# A net longer than max_wire_length gets a repeater at placement, so that
# a detour of its route can't leave a long wire unbuffered. At 600 um the
# 1,261 repeaters crowded the rows beside the cosine SRAM and global route
# overflowed there.
set max_wire_length 1500
set routing_layers Metal2-TopMetal2
# The lane gates are held beside the lane clock pins, outside the lanes'
# halo and the trunk that runs 20 um from the lane edge.
set block_clock_cells {u_clock_reset.u_lane_gate*.latch_gate}
set block_clock_cell_offset 24.0

# SRAM inputs
# A driver farther than this from an SRAM input gets a buffer under the pin.
set sram_input_reach 60.0
set sram_input_buffer sg13g2_buf_4
