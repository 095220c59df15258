# Lane stage settings

set design fit_lane
set flow_sdc constraints/fit_lane/flow.sdc
set strict_constraints 1

# Views
set stdcell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$sram.lef]
set macro_gds [list $sram_dir/gds/$sram.gds]
set slow_libs [list $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
set fast_libs [list $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]

# Floorplan
# The outline is the one frozen with the RTL. It kept the planned lane's
# proportions of 1,350 by 700 um at 54% utilization of the cells and SRAMs
# then, and it stays fixed when a later RTL change moves the cell area.
set die_size {1545.60 812.70}
set core_margin 10.0
set remove_abc_buffers 1

# Scan
set scan_enable scan_en
set scan_chains 2
set scan_in_port scan_in
set scan_out_port scan_out
set scan_never_last {*stage1*}

# Macros
set macro_rows [list [dict create master $sram edge north orient R0 gap 20.16]]
set macro_halo 20.16

# Pins
set pin_sides [list [dict create edge south layer Metal2 pitch 1.92 gap 7.68 center clk groups {
  {rst_n lane_busy bist_start bist_done bist_fail* test_mode scan_en scan_in* scan_out*}
  {cos_*}
  {res_*}
  {gate_*}
  {cfg_*}
}]]

# Power grid
# The TopMetal1 straps also carry at least 40 mA through to the south row of
# lanes, so they are far wider than the platform's 2.2 um.
set pdn_pin_layers {TopMetal1}
set pdn_rail_width 0.44
set pdn_strap_layer TopMetal1
set pdn_strap_width 12.0
set pdn_strap_pitch 90.0
set pdn_macro_layer Metal5
set pdn_macro_width 2.0
set pdn_macro_pitch 10.0

# Placement
# Signals route from Metal2, since Metal1 holds the rails and the cells' pins.
set place_density 0.64
set routing_layers Metal2-TopMetal1

# SRAM inputs
# A driver farther than this from an SRAM input gets a buffer under the pin.
set sram_input_reach 60.0
set sram_input_buffer sg13g2_buf_4
