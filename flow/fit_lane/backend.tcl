# Lane back-end settings

# Cells
# The platform bars these from timing repair, and fill keeps to the plain
# fill cells because decap cells break M1.b next to the rails.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so a leaf cluster
# takes at most 8 sinks and the trunk is buffered every 100 um. The tree
# builder left the registers of the gated and ungated subtrees 0.5 ns
# apart, which alone took most of the flat skew target, so the early
# subtrees are delayed as at the top.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# The tree builder left a root buffer of a gated datapath tree with 16
# sinks against the fanout limit of 8 (run release_1_0d), so wide clock
# nets are split as at the top.
set clock_fanout_buffer sg13g2_buf_8
set subtree_percentile 0.95
set subtree_delay_cell sg13g2_dlygate4sd3_1
set subtree_buffer sg13g2_buf_4
set subtree_passes {first 0.7 0.12 0.15 second 0.0 0.12 0.08}
set sram_clock_pins {A_CLK B_CLK}
set sram_early_target 0.25
set sram_early_limit 0.4
set sram_delay_buffer sg13g2_buf_2

# Timing repair
# A setup margin at the tree stage made repair_timing string 40 rebuffer
# cells on one side path and leave it 1 ns short, so the margin is kept for
# global route. There it covers the last legalization and the extraction
# of sign-off, which read a datapath path 0.27 ns slower than the routes'
# estimate.
set cts_setup_margin 0.0
set grt_setup_margin 0.2
# Setup repair leaves out repair_timing's buffer move. On this lane it strung
# 278 buffers in 18 chains of 4 to 39 in series (run release_1_0b), each
# chain within 50 um, so a delay line and not a repeated wire. Each new
# buffer took the side load off the critical net and gained nothing on it,
# and the side paths, 3 to 5 ns slower, became the lane's worst (run
# lane_eco). Wires keep the repeaters of the electrical repair.
set setup_repair_moves unbuffer,sizeup,swap,clone,split
# The hold margin covers the lane's flat context, where the clock pin is
# driven by the top's trunk and four endpoints read 0.026 ns less hold
# slack than the lane alone, and the 0.04 ns that SRAM data inputs lost
# between global and detailed route at the fast corner.
set hold_margin 0.12

# Electrical repair
# Detailed routing added up to 0.15 ns to the slew at SRAM inputs, whose
# limit is 0.595 ns, so slew is repaired with a 25% margin on the routes.
# An SRAM data output read 67 fF after extraction against its 64 fF limit
# with a 10% margin, so capacitance has 20%.
set slew_margin 25
set cap_margin 20

# Global route
# Metal2 and Metal3 carry the pin access and are derated the most, which
# also keeps detailed routing short.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 100
set antenna_iterations 5
set antenna_margin 10

# Detailed route
set route_end_iteration 64
set route_antenna_rounds 3

# Parasitics of the routed lane
# The kit's extraction rules are the ones that sign-off uses.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
