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

# repair_tie_fanout can put a tie cell far down a channel between tiles,
# beyond the legalizer's reach once the channels are closed and the clone
# fences cover the band above them (DPL-0036). Each tie cell is moved onto
# its load instead, or just outside the macro edge that holds the load pin.
source $::env(XTC_TOP_FLOW)/plan.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach tie [$block getInsts] {
    switch [[$tie getMaster] getName] {
        sg13g2_tielo { set net [[$tie findITerm L_LO] getNet] }
        sg13g2_tiehi { set net [[$tie findITerm L_HI] getNet] }
        default      { continue }
    }
    if {$net eq "NULL"} continue
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load $iterm; break }
    }
    if {$load eq ""} continue
    set cell [$load getInst]
    if {[[$cell getMaster] isBlock]} {
        set pin     [$load getBBox]
        set outline [$cell getBBox]
        set x [$pin xMin]
        if {[$pin yMax] > ([$outline yMin] + [$outline yMax]) / 2} {
            set y [expr {[$outline yMax] + round(($plan::pin_strip + 4.0) * $dbu)}]
        } else {
            set y [expr {[$outline yMin] - round(($plan::pin_strip + 4.0) * $dbu)}]
        }
    } else {
        lassign [$cell getLocation] x y
    }
    $tie setLocation $x $y
}

# The top's paths cross up to 5 mm, so setup is repaired here already, with
# ideal clocks; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# supplies of the buffers and tie cells added since the floorplan
global_connect
