# ============================================================================
# global_route.tcl
# Routing capacity by layer for the global router
# ============================================================================

# LAYER_ADJUSTMENTS holds layer and share pairs. Crowding Metal2 slows the
# detailed router most, so it keeps the largest share free.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
