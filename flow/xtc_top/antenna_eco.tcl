# ============================================================================
# antenna_eco.tcl : the route's antenna rounds and marker gate (PRE_FILLCELL)
# ============================================================================

# The flow's antenna round, repair_antennas and detailed_route in the route's
# own session, routes the whole top again: on top_fp6 it started from
# 19,620 markers and stood at 155 after 13 rounds, and on top_fp8 from
# 14,230 (1,280 after five), and a new route draws new antenna faults of
# its own. The faults come from the router, not from global route: on
# top_fp8, 290 of the 309 nets over the ratio after a clean first pass had
# no fault on their guides, mostly buffer inputs behind 250 to 420 um of
# Metal3 that the router joins to their driver only through a hop to
# Metal4 or Metal5 beside the driver.
#
# Here the routed database is read afresh by the fill step, so the router
# keeps every wire that it is not asked to route again. Each round puts one
# diode beside each gate over the ratio, with every other cell locked,
# destroys the wires of those nets and of the nets of any marker left, and
# routes them again on their own guides. Incremental global routing is not
# called: on top_fp8 it gave new guides to nets beyond these, and the
# router then started from 22,204 markers, where without it it started
# from 4,665. The stage fails unless the last round leaves no marker and no
# net over the ratio.
set block      [ord::get_db_block]
set diode      [[ord::get_db] findMaster sg13g2_antennanp]
set rounds     $::env(XTC_ANTENNA_ROUNDS)
set iterations $::env(XTC_ANTENNA_ROUTE_ITERATIONS)
set reports    $::env(REPORTS_DIR)
set first_drc  $reports/5_route_drc.rpt
if {$diode eq "NULL"} {
    utl::error FLW 971 "sg13g2_antennanp not found"
}

# nets named in a router report
proc ::antenna_marker_nets {report} {
    if {![file readable $report]} {
        utl::error FLW 967 "No router report $report"
    }
    set nets [dict create]
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*violation type:} $line]} {
            incr count
        }
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    close $handle
    return [list $count [dict keys $nets]]
}

# {net instance pin} of each gate over the ratio in a check_antennas report
proc ::antenna_gates {report} {
    set gates [dict create]
    set net ""
    set gate ""
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set gate ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s+\(} $line -> inst pin]} {
            set gate [list $net $inst $pin]
        } elseif {$gate ne "" && [string match "*(VIOLATED)*" $line]} {
            dict set gates $gate 1
        }
    }
    close $handle
    return [dict keys $gates]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set drc_report $first_drc
set added 0
for {set round 1} {1} {incr round} {
    set antenna_report $reports/5_route_antenna_round$round.rpt
    set faults [check_antennas -report_file $antenna_report]
    lassign [antenna_marker_nets $drc_report] markers marker_nets
    utl::info FLW 968 "Antenna round $round: $faults nets over the ratio, $markers router markers."
    if {(!$faults && !$markers) || $round > $rounds} break

    set existing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend existing $inst
        }
    }
    set nets [dict create]
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    # beside the gate's pin, which for a tile or an SRAM lies on its edge
    foreach gate [antenna_gates $antenna_report] {
        lassign $gate name inst_name pin_name
        set net  [$block findNet $name]
        set inst [$block findInst $inst_name]
        set pin  [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$net eq "NULL" || $pin eq "NULL"} {
            utl::error FLW 972 "Antenna report names $name at $inst_name/$pin_name, not in the design."
        }
        set box  [$pin getBBox]
        set cell [odb::dbInst_create $block $diode "antenna_eco_${round}_[incr added]"]
        [$cell findITerm A] connect $net
        $cell setLocation [$box xMax] [$box yMin]
        $cell setPlacementStatus PLACED
        dict set nets $name $net
    }

    # Only the new diodes move; the router reaches them on their nets'
    # guides.
    foreach inst $existing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $existing {
        $inst setPlacementStatus PLACED
    }
    global_connect

    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 973 "Antenna round $round: $added diodes in all, [dict size $nets] nets routed again."

    set drc_report $reports/5_route_drc_antenna$round.rpt
    detailed_route -droute_end_iter $iterations -drc_report_iter_step 8 \
        -output_drc $drc_report -verbose 1
}

# gate
check_placement -verbose
utl::info FLW 969 "Detailed route ends with $markers router markers and $faults antenna nets, $added diodes added after it."
if {$markers || $faults} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
    utl::error FLW 970 "Detailed route left $markers markers and $faults antenna nets; see $drc_report and $antenna_report."
}
