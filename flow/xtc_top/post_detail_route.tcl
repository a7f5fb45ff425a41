# ============================================================================
# post_detail_route.tcl : antenna rounds and the route's marker gate
# ============================================================================

# The flow's own antenna round reruns the router with the bound of its
# first pass, which release 1.0 left at 16 shorts. Here each round of diodes
# is followed by a route with a bound of its own, and the stage fails
# unless the router ends with no marker and no antenna fault, so no ECO
# round starts from a faulty route.
set rounds     $::env(XTC_ANTENNA_ROUNDS)
set iterations $::env(XTC_ANTENNA_ROUTE_ITERATIONS)
set report     $::env(REPORTS_DIR)/5_route_drc.rpt

set route_args {}
set skip 0
foreach arg $::all_args {
    if {$skip} { set skip 0; continue }
    if {$arg eq "-droute_end_iter"} { set skip 1; continue }
    lappend route_args $arg
}
lappend route_args -droute_end_iter $iterations

proc marker_count {report} {
    if {![file readable $report]} {
        utl::error FLW 967 "No router report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

for {set round 1} {$round <= $rounds} {incr round} {
    set faults [check_antennas]
    utl::info FLW 968 "Antenna round $round: $faults nets over the ratio, [marker_count $report] router markers."
    if {!$faults} break
    repair_antennas
    detailed_route {*}$route_args
}

# gate
set faults  [check_antennas]
set markers [marker_count $report]
utl::info FLW 969 "Detailed route ends with $markers router markers and $faults antenna nets."
if {$markers || $faults} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
    utl::error FLW 970 "Detailed route left $markers markers and $faults antenna nets; see $report."
}
