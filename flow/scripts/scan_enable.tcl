# ============================================================================
# scan_enable.tcl               Scan enable opened for buffering
# ============================================================================

# scan_en is held low by case analysis in the functional SDC, so repair_design
# would leave its net, with an SE pin on every flop, on one driver. The case
# is lifted for the resize step only, and the next step reads the SDC again.
unset_case_analysis [get_ports scan_en]
