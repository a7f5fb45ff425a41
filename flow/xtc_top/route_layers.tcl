# ============================================================================
# route_layers.tcl : global route capacity by layer and region
# ============================================================================

# With adjustments of 0.35, 0.10, 0.10 and 0.05 the routed placement
# (logic band of 225 um, channels closed) kept 2,626 overflow after 30
# rounds at 35% usage: 1,641 on Metal4 in the gcells of the tile pins and
# the SRAM pins, and 982 on Metal3 and Metal5 at the centre of the logic
# band. Metal3 and Metal5 therefore keep their whole capacity, as Metal3
# does in the tile.
source $::env(XTC_TOP_FLOW)/plan.tcl

set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.00
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.00

# Metal5 over the tiles and SRAMs can only be reached through the channels
# and gaps, since no vertical track crosses a macro's edge. Left open next
# to the edges it drew band wires a few gcells into the macros, each with a
# vertical overflow (about 115 of the 161 left after 45 rounds), so it is
# closed within 25 um of the tiles' north edges and the SRAMs' south edges.
set edge_band 25.0
foreach x $plan::tile_x {
    set_global_routing_region_adjustment \
        [list $x [expr {$plan::tile_top - $edge_band}] [expr {$x + $plan::tile_width}] $plan::tile_top] \
        -layer Metal5 -adjustment 1.0
}
foreach x $plan::gain_x {
    set_global_routing_region_adjustment \
        [list $x $plan::gain_y [expr {$x + [lindex $plan::gain_size 0]}] [expr {$plan::gain_y + $edge_band}]] \
        -layer Metal5 -adjustment 1.0
}

# ============================================================================
# SRAMs
# ============================================================================
# Metal4 is closed over every SRAM, whose abstract leaves only slivers
# between its upright supply pins. Where an SRAM edge cuts a gcell row, the
# router counted the row's free tracks as a whole and brought Metal5 wires
# down onto the supply pins inside the edge (release 1.0: every short lay
# in such a row), so Metal4 and Metal5 are closed in each row that an SRAM's
# south or north edge cuts. The rows are those of the guides and of the
# detailed router, from the die origin: release 1.0 passed global route an
# origin at the tile pin foot, which it reported, yet its guides stayed on
# the die origin, 2.26 um off the rows it had planned.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set gcell  [$block getGCellTileSize]
set margin 0.5
set die    [$block getDieArea]
set top    [expr {[$die yMax] / double($dbu)}]
set rows_closed 0
set columns_closed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set box   [$inst getBBox]
    set west  [expr {[$box xMin] / double($dbu)}]
    set east  [expr {[$box xMax] / double($dbu)}]
    set south [expr {[$box yMin] / double($dbu)}]
    set north [expr {[$box yMax] / double($dbu)}]
    set_global_routing_region_adjustment [list $west $south $east $north] -layer Metal4 -adjustment 1.0

    # rows cut by the south and north edges
    set reach_south $south
    set reach_north $north
    foreach edge [list [$box yMin] [$box yMax]] {
        if {$edge % $gcell == 0} continue
        set low  [expr {($edge - $edge % $gcell) / double($dbu)}]
        set high [expr {$low + $gcell / double($dbu)}]
        set reach_south [expr {min($reach_south, $low)}]
        set reach_north [expr {max($reach_north, $high)}]
        foreach layer {Metal4 Metal5} {
            set_global_routing_region_adjustment \
                [list [expr {$west - $margin}] [expr {$low - $margin}] [expr {$east + $margin}] [expr {min($high + $margin, $top)}]] \
                -layer $layer -adjustment 1.0
        }
        incr rows_closed
    }

    # Columns cut by the west and east edges kept Metal4 capacity in their
    # part beside the SRAM, and global route ran wires on Metal4 along the
    # edge partly over the SRAM (top_fp3: 52 guides at capture SRAM 0).
    foreach edge [list [$box xMin] [$box xMax]] {
        if {$edge % $gcell == 0} continue
        set low  [expr {($edge - $edge % $gcell) / double($dbu)}]
        set high [expr {$low + $gcell / double($dbu)}]
        set_global_routing_region_adjustment \
            [list [expr {$low - $margin}] [expr {$reach_south - $margin}] [expr {$high + $margin}] [expr {min($reach_north + $margin, $top)}]] \
            -layer Metal4 -adjustment 1.0
        incr columns_closed
    }
}
utl::info FLW 965 "Metal4 closed over the SRAMs, Metal4 and Metal5 in $rows_closed gcell rows and Metal4 in $columns_closed columns cut by their edges."
