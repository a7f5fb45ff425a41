# ============================================================================
# eco.tcl : timing, clock slew and antenna ECO on the routed tile
# ============================================================================

utl::set_metrics_stage "eco__{}"
set source_results $::env(XTC_ECO_SOURCE)
set results        $::env(RESULTS_DIR)
set reports        $::env(REPORTS_DIR)
set started        [clock seconds]

proc ::eco_elapsed {step} {
    utl::report [format "eco: %-24s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# ============================================================================
# Database, corners and parasitics
# ============================================================================
# Every corner is loaded at once. The tile has no generated clock, so the
# corners' latencies cannot mix.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $source_results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::eco_session 1
source $::env(XTC_TILE_FLOW)/eco_parasitics.tcl

proc ::eco_parasitics {stem} {
    foreach corner {slow typ fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# A mode is changed by sourcing the other SDC over the first: both set the
# same clock, case values, port delays and derates, so none of the first
# stays.
proc ::eco_mode {mode} {
    set ::clock_tree_built 1
    source constraints/xtc_tile_$mode.sdc
    set_operating_conditions -analysis_type on_chip_variation
    utl::report "eco: mode $mode"
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# Register clock pins at typical over the given slew, with their slews.
proc ::eco_clock_slews {limit} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        sta::redirect_string_begin
        report_slews -scenes typ -digits 4 $pin
        set line [sta::redirect_string_end]
        set slew 0.0
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [string range $line [string first " ^ " $line] end]] {
            set slew [expr {max($slew, $value)}]
        }
        if {$slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

# The port budgets count from the mean clock arrival, so each mode's SDC is
# read between two readings of the parasitics.
proc ::eco_report {title stem} {
    utl::report "eco: $title"
    foreach mode {func shift} {
        eco_parasitics $stem
        eco_mode $mode
        eco_parasitics $stem
        foreach corner {slow typ fast} {
            set scene [sta::find_scene $corner]
            utl::report [format "eco: %-6s %-5s setup %8.3f ns  hold %8.3f ns  tns %9.3f ns" $mode $corner \
                             [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
                             [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
                             [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
        }
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set over [eco_clock_slews 0.150]
    utl::report "eco: [llength $over] register clock pins over 150 ps at typical"
    foreach entry [lrange $over 0 4] {
        utl::report [format "eco:   %-48s %6.1f ps" {*}[lreplace $entry 1 1 [expr {[lindex $entry 1] * 1e3}]]]
    }
    eco_mode func
    report_checks -path_delay max -scenes slow -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4
}

eco_report "before" $results/6_eco
eco_elapsed "load"

# ============================================================================
# Snapshot of the routed netlist
# ============================================================================
set block [ord::get_db_block]

proc ::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

array set before_master {}
array set before_place  {}
foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
    set before_place([$inst getName])  [list {*}[$inst getLocation] [$inst getOrient]]
}
array set before_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set before_pins([$net getName]) [net_pins $net]
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers

# Global routing takes the layers and adjustments of the flow's own.
source $::env(XTC_TILE_FLOW)/fastroute.tcl
source $::env(XTC_TILE_FLOW)/global_route.tcl
global_route -start_incremental

# port buffers
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set cell [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] instance]
        set view [$cell liberty_cell]
        if {$view eq "NULL" || ![llength [$view timing_arc_sets]] || [$view is_buffer] || [$view is_inverter]} continue
        if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_2 \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_port_buffer -net_name eco_port
    utl::report "eco: buffer at port [$bterm getName]"
}

# clock leaf drivers
# The gated tap branches spread their six or so registers over 400 um of
# the tile, so the far clock pins see the wire's slew. The leaf buffer of
# every register clock pin over 130 ps at typical takes the next size.
set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set resized {}
foreach entry [eco_clock_slews 0.130] {
    set pin    [get_pins [lindex $entry 0]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst   [get_cells -of_objects $driver]
    set name   [get_full_name $inst]
    if {$name in $resized} continue
    set master [get_property $inst ref_name]
    if {![dict exists $larger $master]} {
        utl::report "eco: clock pin [lindex $entry 0] driven by $master, left as it is"
        continue
    }
    replace_cell $inst [dict get $larger $master]
    lappend resized $name
    utl::report "eco: $name from $master to [dict get $larger $master]"
}

# Slew and capacitance against Liberty's limits. repair_design counts an
# antenna diode as a load, so 22 nets of eight loads and a diode got a
# buffer that sign-off, with diodes aside, does not ask for, and each was
# one more long net to reroute. Nets with a diode are held through it.
set held {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend held [sta::find_net [$net getName]]
            break
        }
    }
}
set_dont_touch $held
repair_design -slew_margin 10 -cap_margin 10
unset_dont_touch $held
eco_elapsed "repair_design"

# setup, both modes
# The resizer drops the extracted parasitics of every net that it touches
# and times it with no wire, so its own slack ran 0.15 ns ahead of the
# extraction. Each round therefore ends by reading the extraction again:
# a resized cell keeps its wires, and a split net keeps its whole wire on
# the driver's side. Three rounds settled on this tile.
proc ::eco_repair_setup {} {
    for {set round 1} {$round <= 4} {incr round} {
        repair_timing -setup -setup_margin 0.10 -skip_buffer_removal
        eco_parasitics $::results/6_eco
        set slack [sta::worst_slack_scene [sta::find_scene slow] max]
        utl::report [format "eco: setup round %d, slow %.3f ns" $round [expr {$slack * 1e9}]]
        if {$slack >= 0.05e-9} break
    }
}
eco_repair_setup
eco_elapsed "setup func"

eco_mode shift
eco_repair_setup
eco_elapsed "setup shift"

# hold, both modes
repair_timing -hold -hold_margin 0.05
eco_parasitics $results/6_eco
eco_mode func
eco_parasitics $results/6_eco
repair_timing -hold -hold_margin 0.05
eco_parasitics $results/6_eco
eco_elapsed "hold"

# ============================================================================
# Legalization
# ============================================================================
# Only new and resized cells may move. Every other placed cell is locked
# around the legalizer and released again after it.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]} {
        lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::report "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_elapsed "legalization"

# ============================================================================
# Routing
# ============================================================================
# Antenna diodes go onto the routed tile's own wires first, so that the
# router connects them in the same call as the ECO's nets.
set violations [check_antennas]
utl::report "eco: $violations nets over the antenna ratio before the ECO route"
if {$violations} {
    repair_antennas
}
eco_elapsed "antenna repair"

# A net is rerouted when its pins or any cell on it changed or moved. The
# global router sees only nets that were connected since its last start, so
# one pin of each such net is connected again after its wire is destroyed.
global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name  [$net getName]
    set dirty [expr {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$dirty} break
        set inst  [$iterm getInst]
        set dirty [expr {$before_master([$inst getName]) ne [[$inst getMaster] getName]
                         || $before_place([$inst getName]) ne [list {*}[$inst getLocation] [$inst getOrient]]}]
    }
    if {!$dirty} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
utl::report "eco: $rerouted nets to reroute"
global_route -end_incremental
eco_elapsed "global route"

# The router starts in its incremental mode, which routes only the nets
# without wires, and then repairs markers as usual. On tile_route_14 each
# round took 4 to 10 minutes in the crowded centre of the tap area; on the
# bit-sliced tile_route_15 six rounds left 70 markers. The route is bounded
# at 24 rounds, and antennas are not repaired again after it.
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
# Result at sign-off's parasitics
# ============================================================================
# The database is written, so the extraction here loses nothing.
eco_extract $results/6_eco_final
eco_report "after" $results/6_eco_final
eco_elapsed "after"
