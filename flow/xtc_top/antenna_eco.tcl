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
# diode on the free site nearest each gate over the ratio, destroys the
# wires of those nets and of the nets of any marker left, and routes them
# again on their own guides. A tile pin's diode may stand in the strip
# closed to cells along the tile's pins, which is otherwise the only room
# near it. A gate with no free site within twice XTC_ANTENNA_REACH, and a
# gate that fails again after an earlier round's diode, gets its diode at
# its own pin: the cells of its row, or of a row beside it, are pushed
# apart in order to make room, and the nets of every cell that moved are
# routed again too. Incremental global
# routing is not called: with it, on top_fp8's first pass, the router
# started from 22,204 markers, without it from 4,665 (why was not traced).
# The stage fails unless the last round leaves no marker and no net over
# the ratio.
set block      [ord::get_db_block]
set diode      [[ord::get_db] findMaster sg13g2_antennanp]
set rounds     $::env(XTC_ANTENNA_ROUNDS)
set iterations $::env(XTC_ANTENNA_ROUTE_ITERATIONS)
set reports    $::env(REPORTS_DIR)
# The ECO round (eco.tcl) runs these rounds after its own route, with its
# router report, report names, diode names and failed database set before
# it sources this file; the fill step takes the defaults.
if {![info exists ::antenna_stage]} {
    set ::antenna_stage     5_route
    set ::antenna_tag       eco
    set ::antenna_failed_db $::env(RESULTS_DIR)/5_2_route-failed.odb
}
set first_drc  $reports/$::antenna_stage\_drc.rpt
set dbu        [$block getDbUnitsPerMicron]
set reach      [expr {round($::env(XTC_ANTENNA_REACH) * $dbu)}]
source $::env(XTC_TOP_FLOW)/plan.tcl
set ::antenna_strip_y [list [expr {round($plan::tile_top * $dbu)}] \
                            [expr {round(($plan::tile_top + $plan::pin_strip) * $dbu)}]]
if {$diode eq "NULL"} {
    utl::error FLW 971 "sg13g2_antennanp not found"
}

# The tile pin strips were closed to cells for placement and global
# routing. The legalizer counts no site under a hard blockage as a row, so
# a diode there fails its check: the strips become soft now, and the
# rounds below open them to tile pins' diodes only.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [lindex $::antenna_strip_y 0] && [$box yMax] == [lindex $::antenna_strip_y 1]} {
        $blockage setSoft
    }
}

# an input pin of an SRAM in the table of sram_antenna.tcl
proc ::antenna_sram_pin {inst} {
    return [expr {[info exists ::antenna_sram] && [dict exists $::antenna_sram [[$inst getMaster] getName]]}]
}

# With the SRAMs' own metal counted, the strips closed to cells along the
# gain SRAMs' pins open to those pins' diodes in the same way: a diode
# beyond the strip, 20 um from u_gain0's A_ADDR[0], drew a reroute that
# raised its ratio from 243 to 351.
set ::antenna_sram_strips {}
if {[info exists ::antenna_sram]} {
    foreach inst [$block getInsts] {
        if {![antenna_sram_pin $inst]} continue
        set edge [$inst getBBox]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMax] == [$edge yMin] && [$box xMin] < [$edge xMax] && [$box xMax] > [$edge xMin]} {
                $blockage setSoft
                lappend ::antenna_sram_strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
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
    set ::antenna_strip  [dict create]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set height [expr {max($height, [$box yMax] - [$box yMin])}]
        dict lappend ::antenna_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
                                                   [[$row getSite] getWidth]]
        dict set ::antenna_used [$box yMin] {}
        dict set ::antenna_fences [$box yMin] {}
        dict set ::antenna_strip [$box yMin] {}
    }
    set ys [lsort -integer [dict keys $::antenna_spans]]
    # cells and hard placement blockages take their rows; fences and the
    # tile pin strips are kept apart, since a gate's own fence is open to
    # its diode, and a tile pin's strip to the pin's diode
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes [list used [$inst getBBox]]
    }
    lassign $::antenna_strip_y strip_low strip_high
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == $strip_low && [$box yMax] == $strip_high} {
            lappend boxes [list strip $box]
        } elseif {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $::antenna_sram_strips} {
            lappend boxes [list strip $box]
        } elseif {![$blockage isSoft]} {
            lappend boxes [list used $box]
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
            if {$y + $height > [$box yMin]} {
                if {$kind eq "used"} {
                    dict lappend ::antenna_used $y [list [$box xMin] [$box xMax]]
                } elseif {$kind eq "strip"} {
                    dict lappend ::antenna_strip $y [list [$box xMin] [$box xMax]]
                } else {
                    dict lappend ::antenna_fences $y [list [$box xMin] [$box xMax] $kind]
                }
            }
        }
    }
    return $ys
}

# {x y orient inside} of the free place nearest (px, py) for a cell of
# width w, or {} when none lies within reach. A place inside a fence is
# taken only for a gate of that fence (inside is then 1, and the diode
# joins the fence), a place outside every fence for any gate. A tile pin
# strip is open only when open_strip is set.
proc ::antenna_place {ys px py w reach fence open_strip} {
    set best {}
    set best_cost $reach
    foreach y $ys {
        if {abs($y - $py) > $reach} continue
        set used   [dict get $::antenna_used $y]
        if {!$open_strip} {
            set used [concat $used [dict get $::antenna_strip $y]]
        }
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
                if {$free} {
                    set best [list $x $y $orient $inside]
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

# A diode on (x, y), joined to net, in the gate's fence if it has one.
proc ::antenna_diode {block master name net x y orient group fence} {
    set cell [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $net
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$fence ne ""} {
        $group addInst $cell
    }
    return $cell
}

# {x orient pushes} that open room for a cell of width w at px in the row
# at y, or {} when there is none: pushes lists {cell new_x} for the row's
# cells within reach that move, keeping their order. Only single-row cells
# and diodes of earlier rounds, wholly within reach and placed (not locked,
# firm or fixed), move; any
# other cell, a hard blockage, a tile pin strip, a row end or a fence's
# edge bounds the stretch, and the stretch must lie in the gate's fence, or
# in no fence for a gate outside one.
proc ::antenna_open_room {block y px w reach fence round} {
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && $px >= [$box xMin] && $px < [$box xMax]} {
            set row $candidate
            break
        }
    }
    if {$row eq ""} {
        return {}
    }
    set row_box [$row getBBox]
    set y_top   [$row_box yMax]
    set site    [[$row getSite] getWidth]
    set origin  [$row_box xMin]
    set low     [expr {max([$row_box xMin], $px - $reach)}]
    set high    [expr {min([$row_box xMax], $px + $reach)}]
    # bounds: anything that does not move
    set cells {}
    set bounds {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMax] <= $y || [$box yMin] >= $y_top || [$box xMax] <= $low || [$box xMin] >= $high} continue
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] in {CORE CORE_ANTENNACELL}
            && ![string match "antenna_${::antenna_tag}_${round}_*" [$inst getName]] && [$box yMin] == $y && [$box yMax] == $y_top && [$box xMin] >= $low && [$box xMax] <= $high} {
            lappend cells [list [$box xMin] [$box xMax] $inst]
        } else {
            lappend bounds [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box yMax] > $y && [$box yMin] < $y_top} {
            lappend bounds [list [$box xMin] [$box xMax]]
        }
    }
    set inside ""
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            if {[$box yMax] <= $y || [$box yMin] >= $y_top} continue
            lappend bounds [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
            if {$px >= [$box xMin] && $px < [$box xMax]} {
                set inside [$region getName]
            }
        }
    }
    if {$inside ne $fence} {
        return {}
    }
    # the stretch around px between the nearest bounds
    set a $low
    set b $high
    foreach bound $bounds {
        lassign $bound u0 u1
        if {$u1 <= $px && $u1 > $a} { set a $u1 }
        if {$u0 >= $px && $u0 < $b} { set b $u0 }
        if {$u0 < $px && $u1 > $px} {
            return {}
        }
    }
    set a [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
    set b [expr {$origin + (($b - $origin) / $site) * $site}]
    set stretch {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1
        if {$x0 >= $a && $x1 <= $b} {
            lappend stretch $cell
        }
    }
    set used 0
    foreach cell $stretch {
        incr used [expr {[lindex $cell 1] - [lindex $cell 0]}]
    }
    if {$b - $a - $used < $w} {
        return {}
    }
    # each place between two cells in turn; the cheapest in moved length,
    # with the diode's distance from the pin counted twice
    set best {}
    set best_cost ""
    set want [expr {$origin + (($px - $w / 2 - $origin) / $site) * $site}]
    for {set k 0} {$k <= [llength $stretch]} {incr k} {
        set left  [lrange $stretch 0 [expr {$k - 1}]]
        set right [lrange $stretch $k end]
        set left_width 0
        foreach cell $left { incr left_width [expr {[lindex $cell 1] - [lindex $cell 0]}] }
        set right_width 0
        foreach cell $right { incr right_width [expr {[lindex $cell 1] - [lindex $cell 0]}] }
        set x [expr {min(max($want, $a + $left_width), $b - $w - $right_width)}]
        set cost [expr {2 * abs($x - $want)}]
        set pushes {}
        set edge [expr {$x + $w}]
        foreach cell $right {
            lassign $cell x0 x1 inst
            set new_x [expr {max($x0, $edge)}]
            if {$new_x != $x0} {
                lappend pushes [list $inst $new_x]
                incr cost [expr {$new_x - $x0}]
            }
            set edge [expr {$new_x + $x1 - $x0}]
        }
        set edge $x
        foreach cell [lreverse $left] {
            lassign $cell x0 x1 inst
            set new_x [expr {min($x0, $edge - ($x1 - $x0))}]
            if {$new_x != $x0} {
                lappend pushes [list $inst $new_x]
                incr cost [expr {$x0 - $new_x}]
            }
            set edge $new_x
        }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $x [$row getOrient] $pushes]
        }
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

# SRAM gates over the ratio once the SRAM's own metal counts. The SRAM
# abstracts give each input pin its gate area but none of the metal that
# joins it to its gate inside the SRAM, so the check sees a ratio 4.8 to
# 74 below the layout's. With the table of
# sram_antenna.tcl loaded (::antenna_sram), each SRAM input pin's
# cumulative ratio on every layer is raised by its own metal over its gate
# and held to the layer's required ratio, which already counts any diode
# or driver joined at or below that layer.
proc ::antenna_sram_gates {report} {
    check_antennas -verbose -report_file $report
    set gates [dict create]
    set gate ""
    set ratio ""
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set gate ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s+\((\S+)\)} $line -> inst pin master]} {
            set gate ""
            set ratio ""
            if {[dict exists $::antenna_sram $master $pin]} {
                lassign [dict get $::antenna_sram $master $pin] gate_area metal_area
                set own [expr {$metal_area / $gate_area}]
                set gate [list $net $inst $pin]
            }
        } elseif {$gate eq ""} {
            continue
        } elseif {[regexp {^\s+Cumulative area ratio:\s+([-0-9.]+)} $line -> ratio]} {
        } elseif {[regexp {^\s+Required ratio:\s+([-0-9.]+) \(Cumulative area\)} $line -> required]
                  && $ratio ne ""} {
            if {$required > 0 && $ratio + $own > $required} {
                set worst [expr {$ratio + $own}]
                if {![dict exists $gates $gate] || [dict get $gates $gate] < $worst} {
                    dict set gates $gate $worst
                }
            }
            set ratio ""
        }
    }
    close $handle
    dict for {gate worst} $gates {
        utl::info FLW 977 "SRAM gate [lindex $gate 1]/[lindex $gate 2] on [lindex $gate 0]: ratio [format %.1f $worst] with the SRAM's own metal."
    }
    return [dict keys $gates]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set drc_report $first_drc
set added 0
set ::antenna_seen [dict create]
for {set round 1} {1} {incr round} {
    set antenna_report $reports/$::antenna_stage\_antenna_round$round.rpt
    set faults [check_antennas -report_file $antenna_report]
    set sram_gates {}
    if {[info exists ::antenna_sram]} {
        set sram_gates [antenna_sram_gates $reports/$::antenna_stage\_antenna_sram$round.rpt]
        incr faults [llength $sram_gates]
    }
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
    set crowded {}
    set in_strip 0
    set repeated 0
    foreach gate [concat [antenna_gates $antenna_report] $sram_gates] {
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
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set tile_pin [expr {[[$inst getMaster] getType] eq "BLOCK"}]
        set sram_pin [antenna_sram_pin $inst]
        # A gate that fails again after an earlier round's diode gets its
        # next diode right beside it, in its own row where the cells can be
        # pushed apart: the router had joined the first one to another
        # part of the net.
        set again [dict exists $::antenna_seen $inst_name/$pin_name]
        dict set ::antenna_seen $inst_name/$pin_name $round
        if {$again && !$tile_pin} {
            incr repeated
            lappend crowded [list $name $net $inst $pin_name $px $py $fence $group $tile_pin 1 $sram_pin]
            continue
        }
        set place [antenna_place $ys $px [$box yMin] $width $reach $fence $tile_pin]
        if {![llength $place]} {
            set place [antenna_place $ys $px [$box yMin] $width [expr {2 * $reach}] $fence $tile_pin]
            if {[llength $place]} {
                incr far
            }
        }
        if {![llength $place]} {
            lappend crowded [list $name $net $inst $pin_name $px $py $fence $group $tile_pin 0 $sram_pin]
            continue
        }
        lassign $place x y orient inside
        set cell [antenna_diode $block $diode "antenna_${::antenna_tag}_${round}_[incr added]" $net $x $y $orient $group \
                      [expr {$inside ? $fence : ""}]]
        if {$tile_pin && $y >= [lindex $::antenna_strip_y 0] && $y < [lindex $::antenna_strip_y 1]} {
            incr in_strip
        }
        dict set nets $name $net
    }

    # Gates with no free site nearby, and gates failing again: the cells of
    # the gate's row (or a row beside it) within twice the reach, else four
    # times, are pushed apart, in order, to open the diode's width at the
    # pin. Those placed after the free-site search, so no diode takes a gap
    # that a push has filled.
    set moved_cells [dict create]
    set row_height [$diode getHeight]
    foreach entry $crowded {
        lassign $entry name net inst pin_name px py fence group tile_pin again sram_pin
        if {!$again} {
            incr unplaced
        }
        # the gate's own row, or for a macro's pin the row nearest the pin
        if {$tile_pin && !$sram_pin} {
            set y [lindex $::antenna_strip_y 0]
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
            set y [lindex [$inst getLocation] 1]
        } else {
            set y [lindex $ys 0]
            foreach row_y $ys {
                if {abs($row_y + $row_height / 2 - $py) < abs($y + $row_height / 2 - $py)} {
                    set y $row_y
                }
            }
        }
        set steps [expr {$again ? {0 1 -1} : {0 1 -1 2 -2 3 -3}}]
        set room {}
        foreach span [list [expr {2 * $reach}] [expr {4 * $reach}]] {
            foreach step $steps {
                set row_y [expr {$y + $step * $row_height}]
                set room [antenna_open_room $block $row_y $px $width $span $fence $round]
                if {[llength $room]} {
                    set y $row_y
                    break
                }
            }
            if {[llength $room]} break
        }
        if {![llength $room]} {
            utl::warn FLW 974 "No room for a diode within [expr {4 * $::env(XTC_ANTENNA_REACH)}] um of [$inst getName]/$pin_name, even with the cells of its row or the rows beside it pushed apart."
            continue
        }
        lassign $room x orient pushes
        foreach push $pushes {
            lassign $push cell new_x
            $cell setLocation $new_x $y
            dict set moved_cells [$cell getName] $cell
        }
        antenna_diode $block $diode "antenna_${::antenna_tag}_${round}_[incr added]" $net $x $y $orient $group $fence
        utl::info FLW 975 "Diode for [$inst getName]/$pin_name placed [expr {abs($x + $width / 2 - $px) / double($dbu)}] um along the row from its pin, $step rows off its own, [llength $pushes] cells of that row pushed aside."
        dict set nets $name $net
    }
    set moved [dict size $moved_cells]
    dict for {cell_name cell} $moved_cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }

    # The diodes and pushed cells stand on free sites already; the
    # legalizer, with every other cell locked, only moves one that a fence
    # or blockage forbids.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match "antenna_${::antenna_tag}_${round}_*" [$inst getName]]
            && ![dict exists $moved_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set before [$inst getName] [$inst getLocation]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set legalized 0
    dict for {inst_name location} $before {
        if {[[$block findInst $inst_name] getLocation] ne $location} {
            incr legalized
            utl::warn FLW 976 "The legalizer moved $inst_name from $location to [[$block findInst $inst_name] getLocation]."
        }
    }
    global_connect

    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 973 "Antenna round $round: $added diodes in all, $in_strip of this round's in a tile pin strip, $far beyond $::env(XTC_ANTENNA_REACH) um, $unplaced gates without a free site and $repeated failing again ($moved cells pushed aside for them), $legalized cells moved by the legalizer, [dict size $nets] nets routed again."

    set drc_report $reports/$::antenna_stage\_drc_antenna$round.rpt
    detailed_route -droute_end_iter $iterations -drc_report_iter_step 8 \
        -output_drc $drc_report -verbose 1
}

# gate. A round's router report covers only the region that it routed
# again, so the router's own checker reads the whole top once more.
check_placement -verbose
set whole_report $reports/$::antenna_stage\_drc_whole.rpt
drt::check_drc -output_file $whole_report
lassign [antenna_marker_nets $whole_report] whole_markers
utl::info FLW 969 "Detailed route ends with $markers router markers in its last report, $whole_markers in a check of the whole top, and $faults antenna nets, $added diodes added after it."
set markers [expr {max($markers, $whole_markers)}]
if {$markers || $faults} {
    write_db $::antenna_failed_db
    utl::error FLW 970 "Detailed route left $markers markers and $faults antenna nets; see $drc_report and $antenna_report."
}
