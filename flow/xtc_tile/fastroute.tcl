# ============================================================================
# fastroute.tcl : tile routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# The placer reads these. Metal3 is the only horizontal routing layer, so
# it keeps its whole capacity here. Global route itself takes the
# adjustments of global_route.tcl.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.00
set_global_routing_layer_adjustment Metal4 0.00
