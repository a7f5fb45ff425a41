# ============================================================================
# detail_route.tcl : signal routing back to Metal2 to Metal5
# ============================================================================

# Global routing named TopMetal1 only to keep Metal5 open over the tiles
# (global_route.tcl). No guide may use it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set high_guides 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "TopMetal1"} {
            incr high_guides
            break
        }
    }
}
if {$high_guides} {
    utl::error FLW 961 "$high_guides nets have global route guides on TopMetal1."
}
