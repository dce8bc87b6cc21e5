# ============================================================================
# final_figures.tcl             Timing and clock figures of the final layout
# ============================================================================

# The stock report reads the SPEF once for all corners, which leaves the
# fast corner's hold a few ps off. The same extraction is read for each
# corner here before the figures are taken.
set corners $::env(CORNERS)
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
source $::env(PRC_SDC_FILE)
set_propagated_clock [all_clocks]

foreach corner $corners {
    puts "Corner $corner setup"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    puts "Corner $corner hold"
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
    report_clock_skew -scenes $corner
}
report_tns
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
