# ============================================================================
# post_floorplan.tcl            Pins and scan flops after the outline
# ============================================================================

source $::env(PRC_SCRIPTS)/pins.tcl
source $::env(PRC_SCRIPTS)/scan_swap.tcl
