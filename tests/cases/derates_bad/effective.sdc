# ============================================================================
# effective.sdc                 func/SS constraints without the aging derate
# ============================================================================

# Sign-off's func/SS constraints with the port delays, loads and drivers left
# out. The late cell derate is 1.05, so write_sdc folds it into the net one.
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
set_timing_derate -cell_check -early 1.247000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.247000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_check -late 1.247000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_check -early 1.247000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.247000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_check -late 1.247000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_check -early 1.247000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.247000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_check -late 1.247000 [get_lib_cells {fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
set_timing_derate -cell_check -early 1.247000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.247000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
set_timing_derate -cell_check -late 1.247000 [get_lib_cells {fakeram7_64x21/fakeram7_64x21}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 0.090000 [current_design]
set_max_transition -clock_path 0.060000 [get_clocks {clk}]
