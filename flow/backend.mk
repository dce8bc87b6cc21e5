# ============================================================================
# backend.mk                    ORFS settings from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is sourced again after it
# and timing is repaired there (cts_repair.tcl). The macros' clock pins are
# kept off the tree builder and hung on the register tree afterwards
# (cts_detach.tcl, cts_macro_clocks.tcl).
export PRE_CTS_TCL            = $(PRC_SCRIPTS)/cts_detach.tcl
export POST_CTS_TCL           = $(PRC_SCRIPTS)/cts_repair.tcl
export PRC_SDC_FILE           = $(PRC_ROOT)/constraints/prc_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Repair
# Setup is repaired against the slow corner and hold against the fast one,
# both in one session (CORNERS). Hold takes a margin of 10 ps (Liberty units)
# for the difference between the flow's parasitics and extraction.
export HOLD_SLACK_MARGIN      = 10
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Clock layers and capacity (grt_layers.tcl). Global route stops after 10
# congestion iterations and leaves what is left to detailed routing.
export PRE_GLOBAL_ROUTE_TCL   = $(PRC_SCRIPTS)/grt_layers.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Timing is repaired after the tree only, since repair at global route took
# too long on this block for a first pass.
export SKIP_INCREMENTAL_REPAIR = 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router stops after 5 iterations to bound the run on this block; what
# is left is counted at sign-off.
export DETAILED_ROUTE_END_ITERATION = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PRC_SCRIPTS)/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL  = $(PRC_SCRIPTS)/final_figures.tcl
