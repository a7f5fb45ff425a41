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
# diode on the free site nearest each gate over the ratio, destroys the wires of those nets and of the nets of any marker left, and
# routes them again on their own guides. Incremental global routing is not
# called: with it, on top_fp8's first pass, the router started from 22,204
# markers, without it from 4,665 (why was not traced). The stage fails unless the last round leaves no marker and no
# net over the ratio.
set block      [ord::get_db_block]
set diode      [[ord::get_db] findMaster sg13g2_antennanp]
set rounds     $::env(XTC_ANTENNA_ROUNDS)
set iterations $::env(XTC_ANTENNA_ROUTE_ITERATIONS)
set reports    $::env(REPORTS_DIR)
set first_drc  $reports/5_route_drc.rpt
set reach      [expr {round($::env(XTC_ANTENNA_REACH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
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

# Free row space. A diode goes into the gap nearest its gate's pin, on the
# pin's row or the rows beside it, within XTC_ANTENNA_REACH um, or nowhere:
# the legalizer, with every other cell locked, had put some diodes so far
# from their gates that the router joined them above the faulty layer, and
# the same gates failed again in the next round (top_fp8: 21 of the 22
# nets of the third round were among the first round's).
proc ::antenna_rows {block} {
    set ::antenna_spans  [dict create]
    set ::antenna_used   [dict create]
    set ::antenna_fences [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::antenna_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
                                                   [[$row getSite] getWidth]]
        dict set ::antenna_used [$box yMin] {}
        dict set ::antenna_fences [$box yMin] {}
    }
    set ys [lsort -integer [dict keys $::antenna_spans]]
    # cells and hard placement blockages take their rows; fences are kept
    # apart, since a gate's own fence is open to its diode
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes [list used [$inst getBBox]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [list used [$blockage getBBox]]
        }
    }
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$region getName] $box]
        }
    }
    foreach entry $boxes {
        lassign $entry kind box
        foreach y $ys {
            if {$y >= [$box yMax]} break
            if {$y >= [$box yMin]} {
                if {$kind eq "used"} {
                    dict lappend ::antenna_used $y [list [$box xMin] [$box xMax]]
                } else {
                    dict lappend ::antenna_fences $y [list [$box xMin] [$box xMax] $kind]
                }
            }
        }
    }
    return $ys
}

# {x y orient} of the free place nearest (px, py) for a cell of width w, or
# {} when none lies within reach. A place inside a fence is taken only for
# a gate of that fence, and a gate in a fence gets its diode inside it.
proc ::antenna_place {ys px py w reach fence} {
    set best {}
    set best_cost $reach
    foreach y $ys {
        if {abs($y - $py) > $reach} continue
        set used   [dict get $::antenna_used $y]
        set fences [dict get $::antenna_fences $y]
        foreach span [dict get $::antenna_spans $y] {
            lassign $span x0 x1 orient site
            # candidate left edges: the site nearest px, then each gap's edges
            set candidates [list [expr {$x0 + (($px - $w / 2 - $x0) / $site) * $site}]]
            foreach interval [concat $used $fences] {
                lassign $interval u0 u1
                lappend candidates [expr {$x0 + (($u1 - $x0 + $site - 1) / $site) * $site}]
                lappend candidates [expr {$x0 + (($u0 - $w - $x0) / $site) * $site}]
            }
            foreach x $candidates {
                if {$x < $x0 || $x + $w > $x1} continue
                set cost [expr {abs($x + $w / 2 - $px) + abs($y - $py)}]
                if {$cost >= $best_cost} continue
                set free 1
                foreach interval $used {
                    lassign $interval u0 u1
                    if {$x < $u1 && $x + $w > $u0} { set free 0; break }
                }
                set inside 0
                foreach interval $fences {
                    lassign $interval u0 u1 name
                    if {$x < $u1 && $x + $w > $u0} {
                        if {$name ne $fence || $x < $u0 || $x + $w > $u1} { set free 0; break }
                        set inside 1
                    }
                }
                if {$fence ne "" && !$inside} { set free 0 }
                if {$free} {
                    set best [list $x $y $orient]
                    set best_cost $cost
                }
            }
        }
    }
    if {[llength $best]} {
        dict lappend ::antenna_used [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $w}]]
    }
    return $best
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

    set ys [antenna_rows $block]
    set nets [dict create]
    foreach name $marker_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
    # beside the gate's pin, which for a tile or an SRAM lies on its edge
    set width [$diode getWidth]
    set unplaced 0
    set far 0
    foreach gate [antenna_gates $antenna_report] {
        lassign $gate name inst_name pin_name
        set net  [$block findNet $name]
        set inst [$block findInst $inst_name]
        set pin  [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$net eq "NULL" || $pin eq "NULL"} {
            utl::error FLW 972 "Antenna report names $name at $inst_name/$pin_name, not in the design."
        }
        set box   [$pin getBBox]
        set group [$inst getGroup]
        set fence ""
        if {$group ne "NULL" && [$group getRegion] ne "NULL"
            && [[$group getRegion] getRegionType] eq "EXCLUSIVE"} {
            set fence [[$group getRegion] getName]
        }
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set place [antenna_place $ys $px [$box yMin] $width $reach $fence]
        if {![llength $place]} {
            set place [antenna_place $ys $px [$box yMin] $width [expr {2 * $reach}] $fence]
            if {[llength $place]} {
                incr far
            }
        }
        if {![llength $place]} {
            utl::warn FLW 974 "No room for a diode within [expr {2 * $::env(XTC_ANTENNA_REACH)}] um of $inst_name/$pin_name."
            incr unplaced
            continue
        }
        lassign $place x y orient
        set cell [odb::dbInst_create $block $diode "antenna_eco_${round}_[incr added]"]
        [$cell findITerm A] connect $net
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        if {$fence ne ""} {
            $group addInst $cell
        }
        dict set nets $name $net
    }

    # The diodes stand on free sites already; the legalizer, with every
    # other cell locked, only moves one that a fence or blockage forbids.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match "antenna_eco_${round}_*" [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 973 "Antenna round $round: $added diodes in all, $far of this round's placed beyond $::env(XTC_ANTENNA_REACH) um, $unplaced gates without room, [dict size $nets] nets routed again."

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
