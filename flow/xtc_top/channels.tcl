# ============================================================================
# channels.tcl : channels between tiles closed to cells
# ============================================================================

# Repair buffers placed in the channels drove tile pins from below the tile
# edge, and global routing then climbed over the tiles, where no vertical
# track is free (1,400 of the 2,200 overflow left after the logic band was
# widened). The channels are blocked once global placement is done, so
# their cells are moved out and repair places none there. Blocked before
# global placement, they made it diverge (GPL-0305); without rows, the
# detailed placer's checks failed. The DAC strip below the tiles stays
# open.
source $::env(XTC_TOP_FLOW)/plan.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
for {set line 0} {$line < $plan::lines - 1} {incr line} {
    set west [expr {[lindex $plan::tile_x $line] + $plan::tile_width}]
    set east [lindex $plan::tile_x [expr {$line + 1}]]
    odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($plan::tile_y * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($plan::tile_top * $dbu)}]
}

# Global route overflowed vertically in the gcells along the tile pins and
# the gain SRAM pins (120 of the 161 left after 45 rounds), where band cells
# took the tracks that the pin wires need to turn north or south. A strip
# along those edges is closed to cells as well.
foreach x $plan::tile_x {
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($plan::tile_top * $dbu)}] \
        [expr {round(($x + $plan::tile_width) * $dbu)}] [expr {round(($plan::tile_top + $plan::pin_strip) * $dbu)}]
}
foreach x $plan::gain_x {
    odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round(($plan::gain_y - $plan::pin_strip) * $dbu)}] \
        [expr {round(($x + [lindex $plan::gain_size 0]) * $dbu)}] [expr {round($plan::gain_y * $dbu)}]
}

# Cells that global placement left in the channels move out now, before
# repair places tie cells and buffers beside them. Later, one of them stood
# 280 um from the nearest free row, past the legalizer's default reach,
# because the clone fence covers the band above channel 2/3.
detailed_placement -max_displacement {1000 400}
