# ============================================================================
# scan_replace.tcl : scan flops in place of plain flops
# ============================================================================

# scan_replace fails on IHP once the power grid exists, so it runs here,
# right after the floorplan. The chains are stitched after global placement.
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    utl::error FLW 950 "$plain flops were left without scan"
}
