# ============================================================================
# route.mk  Routing layer settings for the routing check
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
