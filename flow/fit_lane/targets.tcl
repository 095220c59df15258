# Lane floorplan targets

set target_utilization 54.0
set utilization_tolerance 2.0
set placed_utilization_max 75.0
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist 2}
set macro_orients {RM_IHPSG13_1P_256x32_c2_bm_bist R0}
set macro_edges {RM_IHPSG13_1P_256x32_c2_bm_bist north}
set macro_keepout 20.0
set pin_symmetric_sides {south}
set pin_symmetry_tolerance 2.0
set scan_chain_list {0 1}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_never_last {*stage1*}
set top_routing_layer TopMetal1
set supply_pin_layer TopMetal1
set supply_symmetry 1
