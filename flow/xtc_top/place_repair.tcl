# ============================================================================
# place_repair.tcl : tie cells and setup repair after placement
# ============================================================================

# Tie cells were made before anything was placed, and global placement left
# many of them far from their loads (the SRAMs' BIST inputs). Each load now
# gets its own tie cell beside it. The flow's tie settings are gone at this
# stage, so the platform's cells are named here.
foreach {tie_cell tie_port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
    repair_tie_fanout $library/$tie_cell/$tie_port
}

# The top's paths cross up to 5 mm, so setup is repaired here already, with
# ideal clocks; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# supplies of the buffers and tie cells added since the floorplan
global_connect
