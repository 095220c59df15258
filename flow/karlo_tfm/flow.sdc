# Karlo-TFM flow constraints

# Use the functional clocks with test_mode and scan_en free, so that repair
# after scan stitching also fixes hold on the shift paths. ORFS copies this
# file into its results, so the shared file is found through the environment.
set sdc_mode flow
source [file join $::env(KARLO_TFM_CONSTRAINTS) common.sdc]
