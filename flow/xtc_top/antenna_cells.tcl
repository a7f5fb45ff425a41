# ============================================================================
# antenna_cells.tcl : diodes on the nets across each tile's edge
# ============================================================================

# The tile abstract carries no antenna values, so check_antennas and the
# repair cannot see the gates behind a tile input or the tile's drivers. A
# diode goes beside each tile input pin and beside each top gate that a tile
# output drives, then everything is legalized.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set reach  [expr {round(6.0 * $dbu)}]
set placed 0

proc ::antenna_add {block diode net name x y} {
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "xtc_tile"} continue
    set outline [$tile getBBox]

    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]

        # tile input: just outside the tile edge that holds the pin
        if {[$iterm isInputSignal]} {
            set x [$pin xMin]
            if {[$pin yMax] >= [$outline yMax]} {
                set y [expr {[$outline yMax] + $reach}]
            } else {
                set y [expr {[$outline yMin] - $reach}]
            }
            antenna_add $block $diode $net "antenna_[$tile getName]_[incr placed]" $x $y
            continue
        }

        # tile output: beside every standard cell input that it drives
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock] || $cell eq $tile} continue
            set box [$cell getBBox]
            antenna_add $block $diode $net "antenna_[$tile getName]_[incr placed]" [$box xMax] [$box yMin]
        }
    }
}
utl::info FLW 960 "$placed antenna diodes on the nets across the tile edges."

global_connect
detailed_placement
