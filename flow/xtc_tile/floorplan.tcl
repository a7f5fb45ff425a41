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
# fractions of the core and sized for the fill given.
proc centre_fence {block name pattern x_fraction y_fraction fill row_height site_width core} {
    set registers {}
    set area 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lappend registers $inst
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set rows   [expr {int(ceil(sqrt($area / $fill) / $row_height))}]
    set width  [expr {int(ceil($area / $fill / ($rows * $row_height) / $site_width)) * $site_width}]
    set x      [expr {[$core xMin] + $x_fraction * [$core dx]}]
    set y      [expr {[$core yMin] + $y_fraction * [$core dy]}]
    set left   [expr {[$core xMin] + int(($x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMin] + int(($y - $rows * $row_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $row_height}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    odb::dbStringProperty_create $block $name \
        "$left $bottom [expr {$left + $width}] [expr {$bottom + $rows * $row_height}]"
    utl::info FLW 921 "Fence $name: [llength $registers] registers, [expr {$width / 1000.0}] x\
        [expr {$rows * $row_height / 1000.0}] um at ([expr {$left / 1000.0}], [expr {$bottom / 1000.0}])."
}

# A grid of fixed seats for a group of cells over a box centred at a
# point given as fractions of the core, one cell to a seat. The seats
# hold for global placement only.
proc seat_grid {block name pattern x_fraction y_fraction width_fraction height_fraction core} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend registers $inst }
    }
    set rows    [$block getRows]
    set site    [[lindex $rows 0] getSite]
    set columns [expr {int(ceil(sqrt([llength $registers])))}]
    set lines   [expr {int(ceil([llength $registers] / double($columns)))}]
    set x0      [expr {[$core xMin] + ($x_fraction - $width_fraction / 2) * [$core dx]}]
    set y0      [expr {[$core yMin] + ($y_fraction - $height_fraction / 2) * [$core dy]}]
    set x_pitch [expr {$width_fraction * [$core dx] / $columns}]
    set y_pitch [expr {$height_fraction * [$core dy] / $lines}]
    set index 0
    foreach inst $registers {
        set x [expr {$x0 + ($index % $columns + 0.5) * $x_pitch}]
        set y [expr {$y0 + ($index / $columns + 0.5) * $y_pitch}]
        set row_index [expr {int(($y - [$core yMin]) / [$site getHeight])}]
        set row [lindex $rows $row_index]
        set x [expr {[$core xMin] + int(($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        incr index
    }
    odb::dbStringProperty_create $block $name [join [lmap inst $registers { $inst getName }] "\n"]
    utl::info FLW 922 "Seats $name: [llength $registers] cells on $columns x $lines seats,\
        [format %.1f [expr {$x_pitch / 1000.0}]] x [format %.1f [expr {$y_pitch / 1000.0}]] um apart."
}

# tap and select register placement
# The tone pins stand in bit order (pins.tcl), 2.4 um apart with a free
# slot at the clock. Each tap register takes a seat in the column under
# the pins of its bit, I west of Q, so the 48 inputs of one select bit
# stack in one column. Each stream and tap takes its own line of seats,
# so the 24 registers behind one tap clock gate, and the 24 select gates
# of one active_select bit, lie along one line across the tile. Left free,
# all 36 tap clock gates and their tree roots met at the tile centre.
# The seats hold for global placement only.
proc tap_seats {block name} {
    set core      [$block getCoreArea]
    set rows      [$block getRows]
    set site      [[lindex $rows 0] getSite]
    set dbu       [$block getDbUnitsPerMicron]
    set row_count [llength $rows]
    set tone_west [expr {round($::tone_west * $dbu)}]
    set pitch     [expr {round($::tone_pitch * $dbu)}]
    set half      [expr {12 * $pitch}]
    set names     {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[regexp {^u_taps\.T0_tone_([iq])\\\[([0-9]+)\\\]} $inst_name -> part index]} {
            set stream [expr {$index / 12}]
            set bit    [expr {$index % 12}]
            set tap    0
        } elseif {[regexp {^u_taps\.tone\\\[([0-9]+)\\\]\.T([123])_([iq])\\\[([0-9]+)\\\]} $inst_name -> stream tap part bit]} {
        } elseif {[regexp {^u_sets\.field\\\[([0-9]+)\\\]\.active_select\\\[([0-9]+)\\\]} $inst_name -> slot index]} {
            set line [expr {2 * $index + 1}]
            set x    [expr {[$core xMin] + ($slot + 0.5) * [$core dx] / 3}]
            set part select
        } else {
            continue
        }
        if {$part ne "select"} {
            set line  [expr {2 * (4 * $stream + $tap)}]
            set slots [expr {24 * $bit + ($bit >= 6 ? 1 : 0)}]
            set x     [expr {$tone_west + $slots * $pitch + ($part eq "q" ? $half : 0) + $half / 2}]
        }
        set row [lindex $rows [expr {$row_count - 4 - $line}]]
        set x   [expr {[$core xMin] + int(($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        lappend names $inst_name
    }
    odb::dbStringProperty_create $block $name [join $names "\n"]
    utl::info FLW 923 "Seats $name: [llength $names] tap and select registers."
}

tap_seats $block TAP_SEATS
centre_fence $block GAIN_FENCE {u_sets.field*active_gain*} 0.46 0.19 0.60 $row_height $site_width $core
