# ============================================================================
# grt_layers.tcl                Clock layers and capacity for global route
# ============================================================================

# The platform's routing settings are stored at the floorplan, with clock
# nets on M4 to M7. Clock nets above the leaf buffers are put on M6 and M7
# here, which the router applies to clock nets with no register pin.
set_routing_layers -clock M6-M7

# With the stock reduction of 0.25 on every layer, the first global route of
# the 82,000 cells overflowed and each extra iteration took a minute, so the
# reduction is lowered to 0.15 and detailed routing takes the rest.
set_global_routing_layer_adjustment M2-M7 0.15
