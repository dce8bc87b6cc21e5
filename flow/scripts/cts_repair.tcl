# ============================================================================
# cts_repair.tcl                Port budgets re-read and repair after the tree
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again here and the
# timing repair that CTS skipped (SKIP_CTS_REPAIR_TIMING) is run on it.
set ::clock_tree_built 1
read_sdc $::env(PRC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
