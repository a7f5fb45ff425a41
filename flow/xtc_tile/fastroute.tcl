# ============================================================================
# fastroute.tcl : tile routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Crowded Metal2 slows detailed routing most; with no Metal5 for signals,
# Metal3 keeps the light adjustment of the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
