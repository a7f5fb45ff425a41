# ============================================================================
# fastroute.tcl : top routing layers and capacity adjustments
# ============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The top's cells are sparse (about a fifth of the free rows), so pin access
# needs far less reserve than in a tile. The long buses run on Metal3 and on
# Metal5, which also crosses the tiles and the SRAMs.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
