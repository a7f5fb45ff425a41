# ============================================================================
# global_route.tcl : tile edge diodes and routing layers
# ============================================================================

# A diode beside each tile input and each top gate behind a tile output
# where the tile abstract shows no diffusion joined on the pin's layer,
# unless XTC_TILE_EDGE_DIODES is 0 (antenna_cells.tcl).
if {$::env(XTC_TILE_EDGE_DIODES)} {
    source $::env(XTC_TOP_FLOW)/antenna_cells.tcl
}
source $::env(XTC_TOP_FLOW)/plan.tcl

# ============================================================================
# Routing layers
# ============================================================================
# With Metal5 as its top layer, the global router closes Metal5 over any
# block that obstructs Metal4, even where the block leaves Metal5 free, and
# the tiles then leave the top only the logic band for its long horizontal
# buses. TopMetal1 is therefore named as the top layer here, at no capacity,
# which keeps Metal5 open over the tiles between their supply straps.
# Detailed routing goes back to Metal5 (detail_route.tcl).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment TopMetal1 1.00

source $::env(XTC_TOP_FLOW)/route_layers.tcl
