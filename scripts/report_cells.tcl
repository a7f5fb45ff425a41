# ============================================================================
# report_cells.tcl : placed cell count without fill, taps and diodes
# ============================================================================
#
# openroad -no_init -exit scripts/report_cells.tcl, with XTC_ODB set to a
# placed or routed database.

read_db $::env(XTC_ODB)
set block [ord::get_db_block]
set counts [dict create logic 0 flops 0 buffers 0 fill 0 taps 0 diodes 0 macros 0]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master isFiller] || [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
        dict incr counts fill
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match *tap* $name]} {
        dict incr counts taps
    } elseif {[string match sg13g2_antenna* $name]} {
        dict incr counts diodes
    } elseif {[$master isSequential]} {
        dict incr counts flops
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}

set placed [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts buffers]}]
puts [format "cells %d (flops %d, buffers and delay cells %d, other logic %d); left out: fill %d, taps %d, diodes %d; macros %d" \
    $placed [dict get $counts flops] [dict get $counts buffers] [dict get $counts logic] \
    [dict get $counts fill] [dict get $counts taps] [dict get $counts diodes] [dict get $counts macros]]
