# ============================================================================
# route_eco.tcl                 Post-route setup and hold repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(PRC_SDC_FILE)
set_propagated_clock [all_clocks]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

# One extraction is read once for each corner, since a single read_spef
# leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_drt.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "ECO start: extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The resizer estimates the nets it changes from the global route, so the
# repair runs on those estimates, and the routed result is judged again
# after the incremental route. Repair inside the incremental window stopped
# global route with GRT-0228, so only the legalisation runs inside it.
estimate_parasitics -global_routing
repair_timing_helper -setup -max_buffer_percent 2
repair_timing_helper -hold -max_buffer_percent 4
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every signal wire is taken off and the router lays the whole design again
# along the guides. Taking off only the changed nets' wires left the router
# re-laying every net over the old wires, with 2.2 million violations.
set block [ord::get_db_block]
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
    }
}
puts "ECO wires taken off: $touched nets"

# ----------------------------------------------------------------------------
# Detailed route again
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -droute_end_iter $::env(PRC_ECO_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# Antennas on the rerouted nets
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "ECO end: extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
