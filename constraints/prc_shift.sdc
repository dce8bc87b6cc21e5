# ============================================================================
# prc_shift.sdc                 Scan shift mode constraints at 100 MHz
# ============================================================================
# Times in ps, capacitances in fF (ASAP7 Liberty units).

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Sign-off sets SIGNOFF_ROLE for each corner it reads. The flow reads one SDC
# for all of its corners, so it takes PRC_SDC_ROLE and falls back to slow.
if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(PRC_SDC_ROLE)]} {
    set role $::env(PRC_SDC_ROLE)
} else {
    set role slow
}
if {$role ni {slow typical fast}} {
    error "prc_shift.sdc: corner role '$role' is not slow, typical or fast"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

set_max_transition 90 [current_design]
set_max_transition 60 -clock_path [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The late cell derate at the slow corner carries the 8% aging on top of OCV
# (1.05 x 1.08). The macros have a typical view only, so they take a further
# 10% at every corner. Hold takes no aging credit, so early delay derates are
# the same at every corner.
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
if {$role eq "slow"} {
    set cell_late  1.134
    set macro_late 1.247
} else {
    set cell_late  1.05
    set macro_late 1.155
}
set net_late    1.05
set cell_early  0.95
set net_early   0.95
set macro_early 0.855

set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late  -net_delay  $net_late
set_timing_derate -early -net_delay  $net_early
set_timing_derate -late  -cell_delay $macro_late  $macro_cells
set_timing_derate -early -cell_delay $macro_early $macro_cells

# The macros' setup and hold requirements grow by the late derate. OpenSTA
# applies the early check derate to hold requirements, so it takes the late
# value too. At 0.855 it would shrink every macro hold check by 15%.
set_timing_derate -late  -cell_check $macro_late  $macro_cells
set_timing_derate -early -cell_check $macro_late  $macro_cells

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Shift mode: the tester holds scan_en high, so every scan flop takes SI and
# the clock gates pass the clock through their test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port has 4 ns of the 10 ns test period, counted from the mean clock
# arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
