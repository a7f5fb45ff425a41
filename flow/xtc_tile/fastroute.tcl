# ============================================================================
# fastroute.tcl : tile routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Metal3 is the only horizontal routing layer, so it keeps its whole
# capacity. At 0.65, 0.15 and 0.15 the placed tile overflowed by 4,170.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.00
set_global_routing_layer_adjustment Metal4 0.00
