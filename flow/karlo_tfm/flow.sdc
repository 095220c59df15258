# Karlo-TFM flow constraints

# Use the functional clocks with test_mode and scan_en free, so that repair
# after scan stitching also fixes hold on the shift paths. ORFS copies this
# file into its results, so the shared file is found through the environment.
set sdc_mode flow
source [file join $::env(KARLO_TFM_CONSTRAINTS) common.sdc]

# Repair to a tighter transition
# A weak buffer on a 3 mm net to a lane kept within the cells' 2.5 ns limit
# and still took 4 ns to reach its load at the slow corner, so repair works
# to 0.8 ns.
set_max_transition 0.8 [current_design]
