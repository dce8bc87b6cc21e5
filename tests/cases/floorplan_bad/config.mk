# ============================================================================
# config.mk                     Flow settings that break the layer plan
# ============================================================================

# Signals allowed onto M8, which carries power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export PRC_UTILIZATION   = 0.50
export PRC_SCAN_CHAINS   = 16
