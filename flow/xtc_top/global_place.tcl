# ============================================================================
# global_place.tcl : scan chains and closed channels after placement
# ============================================================================

# The port register fences hold for global placement only. Kept to the
# end, they shut out the registers' tie cells, repair buffers and logic,
# which legalisation then put up to 250 um away, and global route
# overflowed around capture SRAM 0 and gap 1/2.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {[string match clone* [$group getName]]} continue
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

source $::env(XTC_TOP_FLOW)/scan_chains.tcl
source $::env(XTC_TOP_FLOW)/channels.tcl
