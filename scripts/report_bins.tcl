# ============================================================================
# report_bins.tcl : worst placement bins of a database
# ============================================================================
#
# openroad -no_init -exit scripts/report_bins.tcl, with XTC_ODB set. Bins of
# 55 x 45 um; fill and tap cells are left out of the cell area.

set bin_x 55.0
set bin_y 45.0

read_db $::env(XTC_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / $dbu / $bin_x))}]
set lines   [expr {int(ceil([$core dy] / $dbu / $bin_y))}]
array set area {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[string match *fill* [$master getName]] || [string match *tap* [$master getName]]} continue
    set box [$inst getBBox]
    set cx  [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / double($dbu)}]
    set cy  [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / double($dbu)}]
    set key [expr {int($cx / $bin_x)}],[expr {int($cy / $bin_y)}]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[info exists area($key)]} { set area($key) [expr {$area($key) + $cell_area}] } else { set area($key) $cell_area }
}

set fills {}
foreach key [array names area] {
    lappend fills [list $key [expr {100.0 * $area($key) / ($bin_x * $bin_y)}]]
}
set fills [lsort -real -decreasing -index 1 $fills]
set over 0
foreach entry $fills { if {[lindex $entry 1] > 75.0} { incr over } }
puts [format "bins %d x %d, over 75%%: %d" $columns $lines $over]
foreach entry [lrange $fills 0 9] {
    lassign [split [lindex $entry 0] ,] column line
    puts [format "bin x %6.1f y %6.1f um  %5.1f%%" [expr {$column * $bin_x}] [expr {$line * $bin_y}] [lindex $entry 1]]
}
