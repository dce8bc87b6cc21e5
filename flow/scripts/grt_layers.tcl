# ============================================================================
# grt_layers.tcl                Clock layers and capacity for global route
# ============================================================================

# The platform's routing settings are stored at the floorplan, with clock
# nets on M4 to M7. Clock nets above the leaf buffers are put on M6 and M7
# here, which the router applies to clock nets with no register pin.
set_routing_layers -clock M6-M7

# With the stock reduction of 0.25 on every layer, the first global route of
# the 82,000 cells overflowed and each extra iteration took a minute. At 0.15
# on every layer it routed, but detailed routing then spent 50 minutes on its
# first pass and left 27,372 violations, 60% of them on M2 and 26% on M3,
# while M5 to M7 were at most 22% used. M2 and M3 are therefore reduced more,
# to push wires up. In trial E1 the band under the notch (x 108 to 168 um,
# y 84 to 96 um) had M2, M4 and M6 at about 90% of their capacity, and
# single nets there took global routes three times their bounding box (117
# um for 35 um), which left 156 slew misses after the repair. M5 to M7, at
# 5 to 40% elsewhere, give back most of their reduction: 77 misses in trial E2.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

# Layer RC fitted to the extraction, and the setup margin for the repair
# after global route
source $::env(PRC_SCRIPTS)/layer_rc.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(PRC_GRT_SETUP_MARGIN)
