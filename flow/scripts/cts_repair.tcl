# ============================================================================
# cts_repair.tcl                Macro clocks, port budgets and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

source $::env(PRC_SCRIPTS)/cts_macro_clocks.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Tree nets over the slew target
# ----------------------------------------------------------------------------

source $::env(PRC_SCRIPTS)/cts_slew_split.tcl

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is sourced again here and
# the timing repair that CTS skipped is run on it. SDC_FILE is no longer set
# at this stage, so the path comes as PRC_SDC_FILE.
set ::clock_tree_built 1
source $::env(PRC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A gate's enable reaches every clone of the gate across its unit, so those
# nets are buffered before timing repair. scan_en, held by case analysis in
# the SDC, also reaches every clone's SE pin, so the case is lifted while
# its net is buffered (228 ps at an SE pin in run R9).
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(PRC_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source $::env(PRC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired at the slow corner and hold at both, in one session.
# On the stock tree, hold repair brought TNS from -155 to -49 ns in 6,000
# iterations and gained 6 ns in the next 3,000, so it is capped there. The
# buffer cap counts the slew repair's buffers too, about 2,100 with the
# margin, so it is 15% of the cells.
repair_timing_helper -max_buffer_percent 15 -max_iterations 6000

# A repair buffer on a long scan link was left with no legal site within
# the default reach (DPL-0036), so legalisation is retried with a longer one.
if {[catch {detailed_placement} message]} {
    puts "Legalisation retried with a longer reach: $message"
    detailed_placement -max_displacement {2000 400}
}
estimate_parasitics -placement

# Legalising the hold buffers moved cells by up to 50 um and left setup
# misses of 35 to 55 ps at the page macros and the scan outputs, so setup
# is repaired once more.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 2000
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
