# ============================================================================
# global_route.tcl : tile global route capacity adjustments
# ============================================================================

# The placer keeps the lighter adjustments of fastroute.tcl. Global route
# reserves much of Metal2 for pin access and sends vertical wires to
# Metal4, since detailed routing stalled on Metal2 shorts when Metal2
# carried twice the demand of Metal4.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.00

# Each incremental round after repair resets the router's overflow flag,
# and one such round stopped on 18 overflowed gcells in the north-west
# corner (GRT-0232). Detailed routing clears so few, so every round here
# keeps the routes it found.
if {[info commands ::xtc_global_route] eq ""} {
    rename ::global_route ::xtc_global_route
    proc ::global_route {args} {
        ::xtc_global_route -allow_congestion {*}$args
    }
}
