# ============================================================================
# effective.sdc                 func/FF constraints with shrunk macro hold
# ============================================================================

# Sign-off's func/FF constraints with the port delays, loads and drivers left
# out. The page macros take the early delay derate of 0.855 as their early
# check derate too, which shrinks their hold requirements by 15%.
###############################################################################
# Created by write_sdc
###############################################################################
current_design prc
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 0.909000 [get_ports {clk}]
set_clock_uncertainty -setup 0.027000 clk
set_clock_uncertainty -hold 0.010000 clk
###############################################################################
# Environment
###############################################################################
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -early 1.155000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.155000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -late 1.155000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_check -early 0.855000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.155000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_check -late 1.155000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_check -early 1.155000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.155000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_check -late 1.155000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
set_timing_derate -cell_check -early 1.155000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.155000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
set_timing_derate -cell_check -late 1.155000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 0.090000 [current_design]
set_max_transition -clock_path 0.060000 [get_clocks {clk}]
