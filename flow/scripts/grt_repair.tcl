# ============================================================================
# grt_repair.tcl                Repair rounds after the global route's own
# ============================================================================

# POST_GLOBAL_ROUTE_TCL. ORFS repairs once at global route: slew and
# capacitance, legalisation and incremental route, then setup and hold,
# legalisation and incremental route. In run R15 the setup repair ended at
# +15.0 ps against its 15 ps margin, and the legalisation and incremental
# route after it took the design to -4.9 ps on the same estimate, with 117
# slew misses on it; sign-off then read -6.0 ps and 140 slew misses at SS.
# Each round here repairs again on the rerouted estimate and legalises, so
# that what the last legalisation breaks is seen and repaired. The rounds
# stop when the estimate shows no slew, capacitance, setup or hold miss, or
# after PRC_GRT_REPAIR_ROUNDS.

proc prc_grt_figures {label} {
    estimate_parasitics -global_routing
    set figures [list \
        setup [sta::worst_slack_cmd max] \
        hold  [sta::worst_slack_cmd min] \
        slew  [sta::max_slew_violation_count] \
        cap   [sta::max_capacitance_violation_count] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold_endpoints  [sta::endpoint_violation_count min]]
    puts [format "GRT repair %-9s setup %8.2f ps (%d endpoints)  hold %8.2f ps (%d endpoints)  slew misses %d  cap misses %d" \
        $label [expr {[dict get $figures setup] * 1e12}] [dict get $figures setup_endpoints] \
        [expr {[dict get $figures hold] * 1e12}] [dict get $figures hold_endpoints] \
        [dict get $figures slew] [dict get $figures cap]]
    return $figures
}

set rounds $::env(PRC_GRT_REPAIR_ROUNDS)
set figures [prc_grt_figures "start"]
for {set round 1} {$round <= $rounds} {incr round} {
    if {[dict get $figures slew] == 0 && [dict get $figures cap] == 0
        && [dict get $figures setup_endpoints] == 0 && [dict get $figures hold_endpoints] == 0} {
        puts "GRT repair: no miss on the estimate, round $round not needed"
        break
    }
    repair_design_helper
    repair_timing_helper

    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_round_$round.rpt

    set figures [prc_grt_figures "round $round"]
}

# The incremental routes of the rounds do not keep the clock layers: in
# trial E8 the trunk net of tap 4 came out of them with 120 of its 155 um on
# M2 to M5 (70.6 ps at the tap's input on the extraction), where a new
# global route of the same tree kept it on M6 and M7. Every net is therefore
# routed once more from scratch, and the estimate is read again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
prc_grt_figures "new route"

# Detailed routing reads the guides from the database; the guide file is
# written again so that it matches them.
write_guides $::env(RESULTS_DIR)/route.guide
