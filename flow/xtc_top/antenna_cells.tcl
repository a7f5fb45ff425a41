# ============================================================================
# antenna_cells.tcl : diodes on the nets across each tile's edge
# ============================================================================

# The tile abstract carries the gate area of every input and the diffusion
# of the diodes and drivers that the tile joins on the pin's own layer or
# below (scripts/handoff/lef_antenna.tcl). Where it has no diffusion, the
# tile joins its diode or driver only on a higher metal, so the top's wires
# on the lower layers reach the tile's gates unprotected, or a tile output's
# wires reach the top's gates without the driver's diffusion. A diode goes
# beside each such tile input pin, and beside each top gate that such a tile
# output drives, before global routing; the detailed route then starts with
# them in place instead of restarting after an antenna round.
source [file join [file dirname [info script]] ../../scripts/handoff/lef_antenna.tcl]
set tile_areas [dict get [lef_antenna::read_cells [list $::env(XTC_TILE_LEF)]] xtc_tile]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set reach  [expr {round(6.0 * $dbu)}]
set placed 0
set protected 0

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
        set term [[$iterm getMTerm] getName]
        if {![dict exists $tile_areas $term]} {
            utl::error FLW 962 "The tile abstract has no pin $term."
        }
        if {[dict get $tile_areas $term diff] > 0} {
            incr protected
            continue
        }
        if {[$iterm isInputSignal] && [dict get $tile_areas $term gate] == 0} continue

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
utl::info FLW 960 "$placed antenna diodes on the nets across the tile edges; $protected tile pins joined to diffusion on their own layer need none."

global_connect
detailed_placement
