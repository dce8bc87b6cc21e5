# ============================================================================
# prc_func.sdc                  Functional mode constraints at 1.1 GHz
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
    error "prc_func.sdc: corner role '$role' is not slow, typical or fast"
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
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

# Scan shift has its own mode (prc_shift.sdc). In functional operation the
# channel holds scan_en low, which also keeps the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress
set ingress_in  [get_ports {ing_valid ing_data[*] ing_cfg}]
set ingress_out [get_ports {ing_ready}]
set_input_delay  {*}$outside -max 365 $ingress_in
set_input_delay  {*}$outside -min 0   $ingress_in
set_output_delay {*}$outside -max 365 $ingress_out
set_output_delay {*}$outside -min 0   $ingress_out

# Host write
set host_in  [get_ports {hw_valid hw_page[*] hw_line[*] hw_data[*] hw_be[*]}]
set host_out [get_ports {hw_ready hw_ack hw_ack_merged}]
set_input_delay  {*}$outside -max 320 $host_in
set_input_delay  {*}$outside -min 0   $host_in
set_output_delay {*}$outside -max 365 $host_out
set_output_delay {*}$outside -min 0   $host_out

# Egress
set egress_in  [get_ports {egr_ready}]
set egress_out [get_ports {egr_valid egr_data[*] egr_last}]
set_input_delay  {*}$outside -max 410 $egress_in
set_input_delay  {*}$outside -min 0   $egress_in
set_output_delay {*}$outside -max 410 $egress_out
set_output_delay {*}$outside -min 0   $egress_out

# Reset and scan
set control_in  [get_ports {rst_n scan_en scan_in[*]}]
set control_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 450 $control_in
set_input_delay  {*}$outside -min 0   $control_in
set_output_delay {*}$outside -max 450 $control_out
set_output_delay {*}$outside -min 0   $control_out
