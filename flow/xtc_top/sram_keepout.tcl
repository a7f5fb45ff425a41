# ============================================================================
# sram_keepout.tcl : Metal4 and Via4 closed to signals over the SRAMs
# ============================================================================

# The SRAMs' supply pins run upright on Metal4 with only slivers between
# them, and release 1.0's router dropped signal Via4 from Metal5 onto them.
# Metal4 and Via4 are closed over every SRAM outline, so signals cross an
# SRAM on Metal5 only. The obstructions are written after the power grid,
# because the grid drops any Metal4 to Metal5 via that touches an
# obstruction, and those vias are the SRAMs' only supply feed.
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set closed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    set box [$inst getBBox]
    foreach layer {Metal4 Via4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    incr closed
}
if {$closed != 8} {
    utl::error FLW 963 "Expected 8 SRAMs to close Metal4 and Via4 over, found $closed"
}
utl::info FLW 964 "Metal4 and Via4 closed to signals over $closed SRAMs."
