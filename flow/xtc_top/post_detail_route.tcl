# ============================================================================
# post_detail_route.tcl : the first pass's markers and antenna faults
# ============================================================================

# The antenna rounds and the route's gate run in the fill step's own session
# (antenna_eco.tcl), so that the router keeps the wires that it is not asked
# to route again; 5_2_route.odb is the first pass. Its figures are reported
# here, and the antenna report is kept.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $report]} {
    utl::error FLW 967 "No router report $report"
}
set handle [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set faults [check_antennas -report_file $::env(REPORTS_DIR)/5_route_antenna_pass1.rpt]
utl::info FLW 968 "First pass: $markers router markers, $faults nets over the antenna ratio."
