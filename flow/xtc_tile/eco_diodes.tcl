# ============================================================================
# eco_diodes.tcl : a diode beside each gate behind a tile input (eco4, on eco3)
# ============================================================================
# The top's wires reach a tile input on Metal2 or Metal4 and may run far on
# Metal3 before they do; the top's own diode beside the tile edge joins them
# only where its router chooses, often on Metal4. The stricter antenna deck
# of the IHP notes, which counts a diode only where it stands, flagged 60
# gates just inside the tiles' north edges in the top's GDS (top_route_5
# eco2, ratios up to 548 at Metal3), which sign-off cannot see, since the
# tile's abstract carries no antenna gate area. A diode inside the tile
# beside each gate that an input drives joins that gate on the lowest metal,
# whatever the top's wire does. Nothing else changes: the diodes are placed
# beside their gates with every other cell locked, and only the input nets
# are routed again.

utl::set_metrics_stage "eco__{}"
set source_results $::env(XTC_ECO_SOURCE)
set results        $::env(RESULTS_DIR)
set reports        $::env(REPORTS_DIR)
set started        [clock seconds]

proc ::eco_elapsed {step} {
    utl::report [format "eco: %-24s %5d s" $step [expr {[clock seconds] - $::started}]]
}

read_db $source_results/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    utl::error FLW 950 "sg13g2_antennanp not found"
}

remove_fillers
source $::env(XTC_TILE_FLOW)/fastroute.tcl
source $::env(XTC_TILE_FLOW)/global_route.tcl
global_route -start_incremental

# ============================================================================
# Diodes
# ============================================================================
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

set nets  {}
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gates 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "sg13g2_antennanp"} continue
        set box  [$load getBBox]
        set inst [odb::dbInst_create $block $diode "eco_input_diode_[incr added]"]
        [$inst findITerm A] connect $net
        $inst setLocation [$box xMax] [$box yMin]
        $inst setPlacementStatus PLACED
        incr gates
    }
    if {$gates} { lappend nets $net }
}
utl::report "eco: $added diodes on [llength $nets] input nets"
if {[llength $nets] == 0} {
    utl::error FLW 951 "no input net found"
}

# Only the diodes may move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every diode stands within 40 um of its gate, or the round stops. The rows
# by the tile's pins are full, so on tile_route_15 the legalizer moved 158
# of the 364 diodes 10 to 40 um away; the route between a diode and its
# gate then runs on the lower metals, as the tile's other short nets do,
# and the stricter deck on the top's GDS is the judge of it.
set far 0
set displaced 0
foreach inst [$block getInsts] {
    if {![string match eco_input_diode_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set least 1e9
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]
            || [[$load getMaster] getName] eq "sg13g2_antennanp"} continue
        lassign [$load getLocation] lx ly
        lassign [$inst getLocation] dx dy
        set least [expr {min($least, (abs($lx - $dx) + abs($ly - $dy)) / double($dbu))}]
    }
    if {$least > 40.0} {
        utl::warn FLW 952 [format "eco: %s stands %.1f um from the nearest gate of %s" \
                               [$inst getName] $least [$net getName]]
        incr far
    }
    if {$least > 10.0} {
        incr displaced
    }
}
utl::report "eco: $displaced diodes stand 10 to 40 um from their gates"
if {$far} {
    utl::error FLW 953 "$far diodes stand over 40 um from their gates"
}
eco_elapsed "diodes"

# ============================================================================
# Routing
# ============================================================================
# The input nets are routed again. The global router sees only nets that
# were connected since its last start, so one pin of each is connected
# again after its wire is destroyed.
global_route -start_incremental
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
utl::report "eco: [llength $nets] nets to reroute"
global_route -end_incremental
eco_elapsed "global route"

detailed_route -droute_end_iter 24 -drc_report_iter_step 2 \
    -output_drc $reports/6_eco_drc.rpt -verbose 1
eco_elapsed "detailed route"

check_antennas -report_file $reports/6_eco_antenna.rpt

# ============================================================================
# Fill and results
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
file copy -force $source_results/6_final.sdc $results/6_1_fill.sdc
file copy -force $source_results/6_final.sdc $results/6_final.sdc
eco_elapsed "written"

# ============================================================================
# Extraction for the views
# ============================================================================
# The database is written, so the extraction here loses nothing. The top's
# views of the tile read these files, as after the other rounds.
set ::eco_session 1
source $::env(XTC_TILE_FLOW)/eco_parasitics.tcl
eco_extract $results/6_eco_final
eco_elapsed "extraction"
