# ============================================================================
# eco.tcl : timing, electrical and antenna ECO on the routed top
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
# Every corner is loaded at once. The top has no generated clock, so the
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

proc ::eco_parasitics {} {
    foreach corner {slow typ fast} {
        read_spef -corner $corner $::results/6_eco_$corner.spef
    }
}

# The mode SDCs count port budgets from the mean clock arrival, so the
# parasitics go in before them and again after them. A mode is changed by
# sourcing the other SDC over the first: both set the same clocks, case
# values, port delays, exceptions and derates, so none of the first stays.
proc ::eco_mode {mode} {
    set ::clock_tree_built 1
    source constraints/xtc_top_$mode.sdc
    set_operating_conditions -analysis_type on_chip_variation
    utl::report "eco: mode $mode"
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
eco_parasitics
eco_mode func
eco_parasitics

proc ::eco_report {title} {
    utl::report "eco: $title"
    foreach mode {func shift} {
        eco_mode $mode
        foreach corner {slow typ fast} {
            set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
            set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
            utl::report [format "eco: %-6s %-5s setup %8.3f ns  hold %8.3f ns" $mode $corner \
                             [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
        }
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
}
eco_report "before"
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

# insert_buffer and repair_design leave the driver's side of a split net
# with its extracted parasitics, so its wire to loads that have moved to
# the new net still counts. A scan hop at the capture registers passed the
# hold repair that way and missed hold by 0.036 ns at sign-off. The nets
# whose pins changed are therefore estimated again from their placement.
proc ::eco_estimate_changed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists ::before_pins($name)] || $::before_pins($name) ne [net_pins $net]} {
            est::estimate_parasitic_net [sta::find_net $name]
        }
    }
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers

# Global routing keeps the grid origin and the adjustments of the flow's own
# global route, with Metal2 to Metal5 as its layers.
source $::env(XTC_TOP_FLOW)/plan.tcl
set pin_foot    [expr {round(($plan::tile_top - 0.80) * [$block getDbUnitsPerMicron])}]
set grid_origin [list 0 [expr {$pin_foot % [$block getGCellTileSize]}]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source $::env(XTC_TOP_FLOW)/route_layers.tcl
global_route -start_incremental -grid_origin $grid_origin

# The tree was balanced on placement parasitics, and the top's deep
# register tree gains about 0.36 ns once extracted. The tile branches are
# balanced again here, against the tile's own extracted insertion delay.
source $::env(XTC_TOP_FLOW)/eco_clock.tcl

# port buffers
eco_mode func
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$driver eq "" || [[[$driver instance] liberty_cell] is_buffer]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -net [sta::find_net [[$bterm getNet] getName]] -buffer_cell sg13g2_buf_2 \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_port_buffer -net_name eco_port
    utl::report "eco: buffer at port [$bterm getName]"
}

# Slew and capacitance against Liberty's limits, which are tighter at the
# SRAM pins than the 0.75 ns that the flow SDC sets.
repair_design -slew_margin 10 -cap_margin 10
eco_elapsed "repair_design"

# SRAM pins
# repair_design left the long nets at several SRAM pins as they were, so a
# buffer goes just outside the SRAM edge at each pin within 15% of the
# SRAMs' limits of 0.595 ns and 64 fF. The tightened limits are set on the whole design only
# for this report, and lifted again above every Liberty limit.
set_max_transition   0.506 [current_design]
set_max_capacitance  0.054 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set_max_transition  10.0 [current_design]
set_max_capacitance 10.0 [current_design]

set macro_pins {}
foreach line [split $violators \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne "xtc_tile" && [[$inst getMaster] isBlock]} {
        lappend macro_pins [list $inst_name $pin_name]
    }
}
foreach entry [lsort -unique $macro_pins] {
    lassign $entry inst_name pin_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin   [$iterm getBBox]
    set edge  [$inst getBBox]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    if {[$pin yMin] - [$edge yMin] < [$edge yMax] - [$pin yMax]} {
        set y [expr {[$edge yMin] / double($dbu) - 4.0}]
    } else {
        set y [expr {[$edge yMax] / double($dbu) + 4.0}]
    }
    if {[$iterm isOutputSignal]} {
        insert_buffer -net [sta::find_net [[$iterm getNet] getName]] -buffer_cell sg13g2_buf_4 \
            -location [list $x $y] -buffer_name eco_sram_buffer -net_name eco_sram
    } else {
        insert_buffer -load_pins [sta::find_pin $inst_name/$pin_name] -buffer_cell sg13g2_buf_4 \
            -location [list $x $y] -buffer_name eco_sram_buffer -net_name eco_sram
    }
    utl::report "eco: buffer at $inst_name/$pin_name"
}

# setup, both modes
# Buffer removal is off, so that the port and SRAM buffers above stay.
eco_estimate_changed
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
eco_elapsed "setup func"

eco_mode shift
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
eco_elapsed "setup shift"

# hold, both modes
eco_estimate_changed
repair_timing -hold -hold_margin 0.05
eco_mode func
repair_timing -hold -hold_margin 0.05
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
# Antenna diodes go onto the routed top's own wires first, so that the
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
global_route -start_incremental -grid_origin $grid_origin
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set dirty [expr {![info exists before_pins([$net getName])] || $before_pins([$net getName]) ne [net_pins $net]}]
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
global_route -end_incremental -grid_origin $grid_origin
eco_elapsed "global route"

# On top_route_2 the router stopped after its guide-tile round (4), where
# the next round took 2.5 minutes for a tenth of its markers. On
# top_route_5 the ECO rerouted 924 nets, which stood at 956 markers after
# three rounds, so the route is bounded at 24 rounds.
set route_arguments [list -droute_end_iter 24 -drc_report_iter_step 4 \
                         -output_drc $reports/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
eco_elapsed "detailed route"

# A second router call on this top spent over five minutes on a fifth of
# its first round, so antennas are not repaired again after the ECO's own
# routes. What is left is reported.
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
