# ============================================================================
# global_place.tcl : set fences lifted, scan stitching and supplies
# ============================================================================

# The gain fence and the seats hold for global placement only. Kept to
# the end, a fence shuts out the repair buffers of its own registers, which
# legalisation then piled in columns along its west edge.
set block [ord::get_db_block]
set group [$block findGroup GAIN_FENCE]
foreach inst [$group getInsts] { $group removeInst $inst }
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion GAIN_FENCE]
foreach seats {TAP_SEATS} {
    foreach name [split [[odb::dbStringProperty_find $block $seats] getValue] "\n"] {
        [$block findInst $name] setPlacementStatus PLACED
    }
}

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# Port buffers added by this step have no supply yet.
global_connect
