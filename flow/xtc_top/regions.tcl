# ============================================================================
# regions.tcl : tone bus clone registers over their tile pairs
# ============================================================================

# Clone k drives tiles 2k and 2k+1, so its registers belong over the channel
# between them. Left free, placement pulled all three clones to the input
# registers at the centre, and each clone's 288 wires then crossed the band
# twice. Each clone is fenced within 250 um of its channel in the lower
# part of the logic band, next to its tiles' pins; placement honours fences
# (exclusive regions with a group), not plain inclusive regions. Fenced over
# the whole band within 150 um, clone 1 sat among the input registers under
# the centre gap, and global route kept about 250 overflow there, where the
# feeds to clones 0 and 2 and clone 1's own fan-out leave side by side.
set clone_reach  250.0
set clone_height 150.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

for {set clone 0} {$clone < 3} {incr clone} {
    set middle [plan::channel_centre [expr {2 * $clone}]]
    set region [odb::dbRegion_create $block "clone$clone"]
    $region setRegionType EXCLUSIVE
    # on the site and row grid, or legalization leaves edge cells half outside
    set west [plan::snap [expr {$middle - $clone_reach}] $plan::site]
    set east [plan::snap [expr {$middle + $clone_reach}] $plan::site]
    set low  [plan::snap_up [expr {$plan::tile_top + $plan::pin_strip}] $plan::row]
    set high [plan::snap [expr {$plan::tile_top + $clone_height}] $plan::row]
    odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($high * $dbu)}]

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
