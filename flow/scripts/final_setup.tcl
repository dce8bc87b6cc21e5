# ============================================================================
# final_setup.tcl               Settings ahead of the final report
# ============================================================================

source $::env(PRC_SCRIPTS)/final_layer_rc.tcl
source $::env(PRC_SCRIPTS)/final_obstructions.tcl
