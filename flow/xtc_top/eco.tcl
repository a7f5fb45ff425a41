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

# Global routing keeps the adjustments of the flow's own global route, with
# Metal2 to Metal5 as its layers.
source $::env(XTC_TOP_FLOW)/plan.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source $::env(XTC_TOP_FLOW)/route_layers.tcl
global_route -start_incremental

# The tree was balanced on placement parasitics, and the top's deep
# register tree gains about 0.36 ns once extracted. The tile branches are
# balanced again here, against the tile's own extracted insertion delay.
source $::env(XTC_TOP_FLOW)/eco_clock.tcl

# clock leaves
# The tree builder clusters the gated capture clocks' few registers by
# count, so a leaf buffer can drive registers on both sides of a capture
# SRAM. On top_route_5 one such leaf (capture_clk_a, x 1,636 to 2,619 um)
# was routed round capture SRAM 0 and gave 18 clock pins 506.7 ps at
# sign-off. Every leaf with a register clock pin over 130 ps at typical,
# where sign-off's limit is 150 ps, is split: its registers are grouped by distance, and each group
# farther than 100 um from the leaf buffer gets a buffer of the leaf's size
# at its centre; a leaf with no such group takes the next buffer size.
eco_mode func
eco_parasitics
set leaves {}
foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 $pin
    set line [sta::redirect_string_end]
    set slew 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [string range $line [string first " ^ " $line] end]] {
        set slew [expr {max($slew, $value)}]
    }
    if {$slew <= 0.130} continue
    dict set leaves [get_full_name [get_nets -of_objects $pin]] [get_nets -of_objects $pin]
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name net} $leaves {
    set driver ""
    set sinks {}
    foreach pin [get_pins -of_objects $net] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
        if {[get_property $pin direction] eq "output"} {
            set driver [$pin instance]
            set driver_x [expr {$x / double($dbu)}]
            set driver_y [expr {$y / double($dbu)}]
        } else {
            lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    # single linkage at 100 um
    set groups {}
    foreach sink $sinks {
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {abs([lindex $member 1] - [lindex $sink 1]) + abs([lindex $member 2] - [lindex $sink 2]) <= 100.0} {
                    set near 1
                    break
                }
            }
            if {$near} { lappend joined {*}$group } else { lappend rest $group }
        }
        set groups [concat $rest [list [concat $joined [list $sink]]]]
    }
    set master [get_property $driver ref_name]
    set split 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 100.0} continue
        insert_buffer -load_pins [lmap member $group { lindex $member 0 }] -buffer_cell $master \
            -location [list $x $y] -buffer_name eco_leaf_buffer -net_name eco_leaf
        incr split
    }
    set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    if {!$split && [dict exists $larger $master]} {
        replace_cell $driver [dict get $larger $master]
    }
    utl::report [format "eco: leaf %s, %d loads in %d groups, %d buffered%s" $net_name \
                     [llength $sinks] [llength $groups] $split \
                     [expr {!$split && [dict exists $larger $master] ? ", driver to [dict get $larger $master]" : ""}]]
}
eco_elapsed "clock leaves"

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
#
# On top_route_5 the ECO's setup repair strung 32 rebuffer cells of the
# smallest size in series within 26 um, on the set loader's path to the
# port registers of gain SRAM 5: 3.7 ns of delay that its own estimate did
# not see (it reported -0.704 ns, sign-off -1.051 ns). The resizer also
# times every net that it touches without its extracted wire. Each round
# therefore removes such chains (four or more rebuffer cells, each the one
# load of the one before, within 100 um), reads the extraction again,
# estimates the nets whose pins changed, and times again; a round after a
# removal does not buffer.
proc ::eco_remove_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        # a chain starts at a rebuffer cell that no rebuffer cell drives
        set head 1
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                set head 0
            }
        }
        if {!$head} continue
        set chain [list $inst]
        while 1 {
            set loads {}
            foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
            }
            if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
            lappend chain [lindex $loads 0]
        }
        if {[llength $chain] < 4} continue
        set xs [lmap cell $chain { lindex [$cell getLocation] 0 }]
        set ys [lmap cell $chain { lindex [$cell getLocation] 1 }]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                        / double([$block getDbUnitsPerMicron])}]
        if {$span > 100.0} continue
        utl::report [format "eco: chain of %d rebuffer cells from %s within %.0f um removed" \
                         [llength $chain] [[lindex $chain 0] getName] $span]
        lappend chained {*}[lmap cell $chain { $cell getName }]
    }
    # remove_buffers with no argument would remove every buffer
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

proc ::eco_repair_setup {mode} {
    set removed [eco_remove_chains]
    if {$removed} {
        eco_parasitics
        eco_estimate_changed
    }
    for {set round 1} {$round <= 3} {incr round} {
        if {$round > 1 && $removed} {
            repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_buffering
        } else {
            repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
        }
        set removed [eco_remove_chains]
        eco_parasitics
        eco_estimate_changed
        set slack [sta::worst_slack_scene [sta::find_scene slow] max]
        utl::report [format "eco: setup %s round %d, slow %.3f ns" $mode $round [expr {$slack * 1e9}]]
        if {$slack >= 0.0 && !$removed} break
    }
}

eco_estimate_changed
eco_repair_setup func
eco_elapsed "setup func"

# useful skew
# The set loader drives the port registers of all six gain SRAMs, and the
# farthest of them, by gain SRAM 5, lie 2.5 mm from it; the read path to the
# read crossing also crosses the die. These registers' own outputs have
# over 5 ns to spare (the SRAM address pins and the crossing), so a
# register that still misses setup after the repair gets its clock late,
# by buffers inserted before its clock pin, one at a time until it meets
# setup with 0.1 ns or until its outputs keep only 0.3 ns. Registers of
# one clock net that take the same number of buffers share them.
proc ::eco_useful_skew {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max 0.0 -sort_by_slack] {
        lappend ends [$path pin]
    }
    set groups {}
    foreach pin $ends {
        set inst    [$pin instance]
        set clock   [get_pins -quiet -of_objects $inst -filter "is_clock"]
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if {[llength $clock] != 1 || [llength $outputs] == 0} continue
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        dict lappend groups [get_full_name [get_nets -of_objects $clock]] [list $clock $outputs]
    }
    set buffers 0
    dict for {net_name members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            lassign [[sta::sta_to_db_inst [[lindex $member 0] instance]] getLocation] px py
            set x [expr {$x + $px / double($dbu) / [llength $members]}]
            set y [expr {$y + $py / double($dbu) / [llength $members]}]
        }
        set clock_pins [lmap member $members { lindex $member 0 }]
        for {set step 1} {$step <= 16} {incr step} {
            set setup  1e3
            set spare  1e3
            foreach member $members {
                lassign $member clock outputs
                set inst [$clock instance]
                foreach data [get_pins -of_objects $inst -filter "direction == input && !is_clock"] {
                    set slack [get_property $data slack_max]
                    if {$slack ne "INF"} { set setup [expr {min($setup, $slack)}] }
                }
                foreach output $outputs {
                    set slack [get_property $output slack_max]
                    if {$slack ne "INF"} { set spare [expr {min($spare, $slack)}] }
                }
            }
            if {$setup >= 0.1 || $spare <= 0.3} break
            insert_buffer -load_pins $clock_pins -buffer_cell sg13g2_buf_2 \
                -location [list $x $y] -buffer_name eco_skew_buffer -net_name eco_skew
            set net [get_nets -of_objects [lindex $clock_pins 0]]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            est::estimate_parasitic_net $net
            est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
            incr buffers
        }
        utl::report [format "eco: skew %s, %d registers, %d buffers, setup %.3f ns, outputs %.3f ns" \
                         $net_name [llength $members] [expr {$step - 1}] $setup $spare]
    }
    return $buffers
}
set skew_buffers [eco_useful_skew]
utl::report [format "eco: %d skew buffers, setup func slow %.3f ns" $skew_buffers \
                 [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
eco_elapsed "useful skew"

eco_mode shift
eco_repair_setup shift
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

# The nets of the markers that the source's router left are routed again.
set marker_nets {}
set handle [open $::env(XTC_ECO_DRC)]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
            dict set marker_nets $name 1
        }
    }
}
close $handle
utl::report "eco: [dict size $marker_nets] nets in the source's router markers"

# A net is rerouted when its pins or any cell on it changed or moved, or
# when it has a router marker. The global router sees only nets that were
# connected since its last start, so one pin of each such net is connected
# again after its wire is destroyed.
global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set dirty [expr {![info exists before_pins([$net getName])] || $before_pins([$net getName]) ne [net_pins $net]
                     || [dict exists $marker_nets [$net getName]]}]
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

# On top_route_2 the router stopped after its guide-tile round (4), where
# the next round took 2.5 minutes for a tenth of its markers. On
# top_route_5 the ECO rerouted 924 nets, which stood at 956 markers after
# three rounds, so the route is bounded at 24 rounds.
set route_arguments [list -droute_end_iter 24 -drc_report_iter_step 4 \
                         -output_drc $reports/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
eco_elapsed "detailed route"

# The route's antenna rounds (antenna_eco.tcl) follow on the ECO's own
# router report: the rerouted nets draw antenna faults of their own, and
# the router's last markers are routed again there. The flow's antenna
# repair above places its diodes with the legalizer, which set some of
# them far from their gates on top_fp8. The stage fails on any marker or
# antenna net left.
set ::antenna_stage     6_eco
set ::antenna_tag       eco6
set ::antenna_failed_db $results/6_eco-failed.odb
source $::env(XTC_TOP_FLOW)/antenna_eco.tcl
eco_elapsed "antenna rounds"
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
