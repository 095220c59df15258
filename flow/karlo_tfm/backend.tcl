# Top-level back-end settings

# Cells
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# Clock plan
# Four lane trunks of large buffers take the clock straight from the port
# in the southwest corner to the lane gates, which stand beside the lanes'
# clock pins, and every other sink hangs below a root buffer beside the
# port. The root buffer drives a trunk to the hub of the top's sinks,
# below which the tree builder builds the top's local tree. Trunk nets run
# at twice the width and spacing.
set clock_port clk
set lane_gates {u_clock_reset.u_lane_gate*.latch_gate}
set lane_clock_pin clk
set lane_views $lane_build/views
set clock_root_buffer sg13g2_buf_16
set clock_root_offset {20.0 8.0}
set clock_plan_script flow/karlo_tfm/clock_plan.tcl
set trunk_buffer sg13g2_buf_16
set trunk_spacing 800.0
set trunk_column_x 600.0
set trunk_lane_offset 20.0

# Local trees
# Clock nets above the leaf nets are routed from Metal4 up, whose
# resistance is a quarter of the lower layers'.
set clock_layers {Metal4 TopMetal2}
set clock_wire_max 1000
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 1000
set clock_fanout_buffer sg13g2_buf_8
set subtree_percentile 0.95
set subtree_delay_cell sg13g2_dlygate4sd3_1
set subtree_buffer sg13g2_buf_4
set subtree_passes {first 0.7 0.12 0.15 second 0.0 0.12 0.08}
set sram_clock_pins {A_CLK B_CLK}
# The top's SRAMs are clocked at most 0.3 ns before the register mean.
# With 0.4 ns, routing left the previous-line SRAM 0.46 ns before the
# top's registers and 0.82 ns before the flat register mean.
set sram_early_target 0.2
set sram_early_limit 0.3
set sram_delay_buffer sg13g2_buf_2

# Balance
# The lane trunks are evened out first, then the top's registers and the
# lanes' registers are brought together.
set clock_balance_script flow/karlo_tfm/clock_balance.tcl
set balance_buffer sg13g2_buf_8

# Timing repair
set cts_setup_margin 0.0
set grt_setup_margin 0.2
set hold_margin 0.03

# Electrical repair
# Detailed routing added up to 0.15 ns to the slew at SRAM inputs, whose
# limit is 0.595 ns, so slew is repaired with a 25% margin on the routes.
set slew_margin 25
set cap_margin 10

# Legalization after repair
# Repair on the global routes puts wire buffers along nets that cross the
# lanes, where there are no rows, so they may move up to a lane's size.
set legalize_args {-max_displacement {1600 900}}

# Global route
# East-west traffic between the column and the east lanes passes the cosine
# SRAM in the middle of the spine. With Metal3 derated by half, 15 rounds
# left 1,474 overflows there, and with the adjustments below 17.
# Timing is left to the ECO on the routed top. Setup repair on the global
# routes stopped three times at legalization on wire buffers over the east
# lanes (DPL-0036), and the routes it repaired were not the ones that the
# detailed router followed.
set grt_repair_timing 0
# The top's main global route, and the batches that end its incremental
# routes, weigh each layer's resistance. From the same clock-tree database
# of run release_1_0 the plain route read setup -7.18 ns on its routes and
# the resistance-aware one -0.30 ns, with no overflow in either (run
# eco_balance).
set global_route_flags {-resistance_aware}
# Slew and capacitance too are left to the ECO. On the resistance-aware
# routes, repair_design rerouted each net it changed so slowly that it had
# not ended after 17 minutes (run eco_balance), where the whole stage took
# 8 minutes on the plain routes of run release_1_0; the ECO repairs on
# placement estimates of the changed nets and extracted values of the rest.
set grt_repair_design 0
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.1 TopMetal1 0.15 TopMetal2 0.15}
set congestion_iterations 100
set antenna_iterations 5
set antenna_margin 10

# Detailed route
set route_end_iteration 64
set route_antenna_rounds 3

# Parasitics
# The kit's extraction rules read the top's long nets about 0.4 ns slower
# than the platform's, as sign-off does.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Hardened blocks whose pins get antenna diodes and whose area the top's
# routes avoid
set diode_blocks {fit_lane}
set block_route_layers {TopMetal1 TopMetal2}

# ECO
# The hold margin covers the change from estimated to routed parasitics on
# the nets that the ECO changes, which took 0.16 ns at the slow corner.
set eco_setup_margin 0.1
set eco_hold_margin 0.15
set clock_late_limit 0.35
set eco_rounds 3
set reset_ports {rst_n presetn}
set diode_reach 20.0
