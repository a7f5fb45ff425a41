# ============================================================================
# regions.tcl : tone bus clone registers over their tile pairs
# ============================================================================

# Clone k drives tiles 2k and 2k+1, so its registers belong over the channel
# between them. Left free, placement pulled all three clones to the input
# registers at the centre, and each clone's 288 wires then crossed the band
# twice. Each clone is fenced within 150 um of its channel over the logic
# band; placement honours fences (exclusive regions with a group), not plain
# inclusive regions.
set clone_reach 150.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

for {set clone 0} {$clone < 3} {incr clone} {
    set middle [plan::channel_centre [expr {2 * $clone}]]
    set region [odb::dbRegion_create $block "clone$clone"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
        [expr {round(($middle - $clone_reach) * $dbu)}] [expr {round(($plan::tile_top + 4.0) * $dbu)}] \
        [expr {round(($middle + $clone_reach) * $dbu)}] [expr {round(($plan::tile_top + $plan::logic_band) * $dbu)}]

    set group [odb::dbGroup_create $region "clone$clone"]
    set members 0
    foreach inst [$block getInsts] {
        if {![string match "u_clone$clone.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        $group addInst $inst
        incr members
    }
    if {$members != 288} {
        utl::error FLW 912 "Clone $clone has $members registers, expected 288"
    }
    utl::report [format "clone %d: %d registers within %.0f um of channel %d/%d" \
        $clone $members $clone_reach [expr {2 * $clone}] [expr {2 * $clone + 1}]]
}
