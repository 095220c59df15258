# Top floorplan targets

set placed_utilization_max 85.0
set die_aspect {2.0 0.05}
set channel_max {fit_lane 30.0}
set macro_masters {
  fit_lane 4
  RM_IHPSG13_1P_256x32_c2_bm_bist 1
  RM_IHPSG13_1P_256x64_c2_bm_bist 1
  RM_IHPSG13_1P_256x16_c2_bm_bist 1
}
set macro_orients {
  fit_lane {R0 MY MX R180}
  RM_IHPSG13_1P_256x32_c2_bm_bist {R0 MX}
  RM_IHPSG13_1P_256x64_c2_bm_bist {R90 R270}
  RM_IHPSG13_1P_256x16_c2_bm_bist {R90 R270}
}
set macro_keepout 15.0
set pin_symmetric_sides {}
set pin_symmetry_tolerance 2.0
set scan_chain_list {8 9 10 11}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_never_last {*stage1*}
set top_routing_layer TopMetal2
set supply_pin_layer TopMetal2
set supply_symmetry 0
