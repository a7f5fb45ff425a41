# ============================================================================
# global_place.tcl : set fences lifted, scan stitching and supplies
# ============================================================================

# The set register fences only seat global placement. Kept to the end, they
# shut out the repair buffers of their own registers, which legalisation
# then piled in columns along their west edges.
set block [ord::get_db_block]
foreach name {SELECT_FENCE GAIN_FENCE} {
    set group [$block findGroup $name]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion $name]
}

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# Port buffers added by this step have no supply yet.
global_connect
