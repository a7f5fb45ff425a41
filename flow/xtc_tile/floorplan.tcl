# ============================================================================
# floorplan.tcl : scan flops, pins and port register fences
# ============================================================================

# scan flops
scan_replace

# pins
source [file join [file dirname [info script]] pins.tcl]

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Registers whose Q drives a port of the group, found through the netlist.
proc port_registers {block pattern} {
    set registers {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
            lappend registers [$driver getInst]
        }
    }
    return $registers
}

proc port_centre {block pattern} {
    set sum 0
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
    }
    return [expr {$sum / $count}]
}

# An exclusive strip of three rows along one core edge, centred under the
# ports and sized for 60% fill, holds only the group's registers.
proc port_fence {block name registers centre edge row_height site_width core} {
    set area 0
    foreach inst $registers {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set rows  3
    set width [expr {int(ceil($area / 0.60 / ($rows * $row_height) / $site_width)) * $site_width}]
    set left  [expr {$centre - ($width / 2 / $site_width) * $site_width}]
    if {$edge eq "south"} {
        set bottom [$core yMin]
    } else {
        set bottom [expr {[$core yMax] - $rows * $row_height}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $row_height}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    utl::info FLW 920 "Fence $name: [llength $registers] registers, [expr {$width / 1000.0}] um wide on the $edge edge."
}

# port register fences
port_fence $block OUT_FENCE [port_registers $block {dac_data*}] [port_centre $block {dac_data*}] \
    south $row_height $site_width $core
port_fence $block CAP_FENCE [port_registers $block {cap_data*}] [port_centre $block {cap_data*}] \
    north $row_height $site_width $core

# An exclusive box for a group of set registers, centred at a point given as
# fractions of the core and sized for 60% fill.
proc centre_fence {block name pattern x_fraction y_fraction row_height site_width core} {
    set registers {}
    set area 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lappend registers $inst
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set rows   [expr {int(ceil(sqrt($area / 0.60) / $row_height))}]
    set width  [expr {int(ceil($area / 0.60 / ($rows * $row_height) / $site_width)) * $site_width}]
    set x      [expr {[$core xMin] + $x_fraction * [$core dx]}]
    set y      [expr {[$core yMin] + $y_fraction * [$core dy]}]
    set left   [expr {[$core xMin] + int(($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMin] + int(($y - $rows * $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $row_height}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    utl::info FLW 921 "Fence $name: [llength $registers] registers, [expr {$width / 1000.0}] x\
        [expr {$rows * $row_height / 1000.0}] um at ([expr {$left / 1000.0}], [expr {$bottom / 1000.0}])."
}

# set register fences
# Unfenced, the placer put all set registers in the north-west corner,
# although their loads lie elsewhere, and routing stalled on the fanout
# trees leaving that corner. Each box sits at the centroid of its registers'
# loads, measured on a global placement: the active selects at (0.49, 0.67)
# of the core among the select gates, the active gain codes at (0.46, 0.19)
# among the partial product rows.
centre_fence $block SELECT_FENCE {u_sets.field*active_select*} 0.49 0.67 $row_height $site_width $core
centre_fence $block GAIN_FENCE   {u_sets.field*active_gain*}   0.46 0.19 $row_height $site_width $core
