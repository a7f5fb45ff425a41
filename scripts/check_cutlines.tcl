# ============================================================================
# check_cutlines.tcl : nets across the cut lines round each SRAM
# ============================================================================

# openroad -exit -no_init scripts/check_cutlines.tcl, with CHECK_ODB naming
# the floorplan database (macros, pins and fences placed). Exits 1 when a
# cut line carries more than its share of tracks, or when it cannot run.

# Nets between fixed points may take half the tracks across a cut line,
# because the unfenced registers and gates, the repair buffers, the clock
# tree, the scan chains and the pin access need the rest.
set share_limit  0.50
set grid_step    5.0
set logic_depth  4
set sram_pattern RM_IHPSG13_*
set layer_bottom Metal2
set layer_top    Metal5

set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL  $message"
}

proc stop {message} {
    puts "FAIL  $message"
    puts "check_cutlines: cannot run"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    stop "no readable database in CHECK_ODB"
}
set started [clock milliseconds]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(CHECK_ODB) holds no block" }
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# ============================================================================
# Routing layers
# ============================================================================
set level_bottom [[$tech findLayer $layer_bottom] getRoutingLevel]
set level_top    [[$tech findLayer $layer_top] getRoutingLevel]
set horizontal_layers {}
set vertical_layers   {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $level_bottom || $level > $level_top} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal_layers [$layer getName]
    } else {
        lappend vertical_layers [$layer getName]
    }
}

# ============================================================================
# Macros
# ============================================================================
# {name box blocked_layers horizontal_open vertical_open}
set macros {}
set srams  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![$inst isPlaced]} { stop "macro [$inst getName] is not placed" }
    set blocked {}
    foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        if {[$layer getName] ni $blocked} { lappend blocked [$layer getName] }
    }
    set horizontal_open [expr {[llength [lmap name $horizontal_layers { if {$name in $blocked} continue; set name }]] > 0}]
    set vertical_open   [expr {[llength [lmap name $vertical_layers   { if {$name in $blocked} continue; set name }]] > 0}]
    set bbox [$inst getBBox]
    set box  [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    lappend macros [list [$inst getName] $box $blocked $horizontal_open $vertical_open]
    if {[string match $sram_pattern [$master getName]]} {
        lappend srams [list [$inst getName] $box]
    }
}
if {![llength $srams]} { stop "no SRAM matches $sram_pattern" }

# ============================================================================
# Fences
# ============================================================================
# Regions with a group hold at floorplan. After placement only the
# fence:NAME properties are left, as boxes then register names.
set fence_boxes [dict create]
set fence_of    [dict create]
foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    set name [$region getName]
    dict set fence_boxes $name [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    foreach group $groups {
        foreach inst [$group getInsts] { dict set fence_of [$inst getName] $name }
    }
}
foreach property [odb::dbProperty_getProperties $block] {
    if {![regexp {^fence:(.+)$} [$property getName] -> name]} continue
    if {[dict exists $fence_boxes $name]} continue
    set lines [split [[odb::dbStringProperty_find $block [$property getName]] getValue] "\n"]
    dict set fence_boxes $name [lmap box [split [lindex $lines 0] ,] { set box }]
    foreach inst_name [lrange $lines 1 end] { dict set fence_of $inst_name $name }
}
if {![dict size $fence_boxes]} { stop "no fence in the database" }

# A point on a fence's north or east edge must fall in a cell inside it.
dict for {name boxes} $fence_boxes {
    dict set fence_boxes $name [lmap box $boxes {
        lassign $box left bottom right top
        list $left $bottom [expr {$right - 1}] [expr {$top - 1}]
    }]
}

# ============================================================================
# Grid
# ============================================================================
# Every die and macro edge is a grid line and the rest is cut into steps
# of at most grid_step, so each macro covers whole cells and each cut line
# runs along cell edges.
proc grid_lines {edges low high step} {
    set inside [list $low $high]
    foreach edge $edges {
        if {$edge > $low && $edge < $high} { lappend inside $edge }
    }
    set edges [lsort -integer -unique $inside]
    set lines {}
    foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
        set parts [expr {max(1, int(ceil(($to - $from) / double($step) - 1e-9)))}]
        for {set part 0} {$part < $parts} {incr part} {
            lappend lines [expr {$from + round(($to - $from) * $part / double($parts))}]
        }
    }
    lappend lines $high
    return $lines
}

set step [expr {round($grid_step * $dbu)}]
lassign $die_box die_left die_bottom die_right die_top
set x_edges {}
set y_edges {}
foreach macro $macros {
    lassign [lindex $macro 1] left bottom right top
    lappend x_edges $left $right
    lappend y_edges $bottom $top
}
set core [$block getCoreArea]
lappend x_edges [$core xMin] [$core xMax]
lappend y_edges [$core yMin] [$core yMax]
set xs [grid_lines $x_edges $die_left $die_right $step]
set ys [grid_lines $y_edges $die_bottom $die_top $step]
set columns [expr {[llength $xs] - 1}]
set rows    [expr {[llength $ys] - 1}]

proc column_of {x} {
    return [expr {min($::columns - 1, max(0, [lsearch -sorted -integer -bisect $::xs $x]))}]
}
proc row_of {y} {
    return [expr {min($::rows - 1, max(0, [lsearch -sorted -integer -bisect $::ys $y]))}]
}

# Cells where no vertical (or no horizontal) layer is open, as row spans
# by column and column spans by row.
array set column_closed {}
array set row_closed {}
foreach macro $macros {
    lassign $macro name box blocked horizontal_open vertical_open
    lassign $box left bottom right top
    set first_column [lsearch -sorted -integer $xs $left]
    set last_column  [expr {[lsearch -sorted -integer $xs $right] - 1}]
    set first_row    [lsearch -sorted -integer $ys $bottom]
    set last_row     [expr {[lsearch -sorted -integer $ys $top] - 1}]
    if {!$vertical_open} {
        for {set column $first_column} {$column <= $last_column} {incr column} {
            lappend column_closed($column) [list $first_row $last_row]
        }
    }
    if {!$horizontal_open} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            lappend row_closed($row) [list $first_column $last_column]
        }
    }
}

# Between the core and the die edge a wire only drops from its pin
# straight into the core. The router leaves that strip to the pins, and a
# route along it would cross the SRAMs' outer corners, where it has never
# been seen.
for {set row 0} {$row < $rows} {incr row} {
    if {[lindex $ys $row] >= [$core yMax] || [lindex $ys [expr {$row + 1}]] <= [$core yMin]} {
        lappend row_closed($row) [list 0 [expr {$columns - 1}]]
    }
}
for {set column 0} {$column < $columns} {incr column} {
    if {[lindex $xs $column] >= [$core xMax] || [lindex $xs [expr {$column + 1}]] <= [$core xMin]} {
        lappend column_closed($column) [list 0 [expr {$rows - 1}]]
    }
}

proc vertical_free {column low high} {
    if {![info exists ::column_closed($column)]} { return 1 }
    foreach span $::column_closed($column) {
        if {[lindex $span 0] <= $high && [lindex $span 1] >= $low} { return 0 }
    }
    return 1
}
proc horizontal_free {row low high} {
    if {![info exists ::row_closed($row)]} { return 1 }
    foreach span $::row_closed($row) {
        if {[lindex $span 0] <= $high && [lindex $span 1] >= $low} { return 0 }
    }
    return 1
}

# A pin on a macro edge starts in the free cell across the nearest edge.
proc cell_of {x y} {
    set column [column_of $x]
    set row    [row_of $y]
    if {[vertical_free $column $row $row]} { return [list $column $row] }
    foreach macro $::macros {
        lassign [lindex $macro 1] left bottom right top
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set exits [list \
            [list [expr {$x - $left}]   [expr {[lsearch -sorted -integer $::xs $left] - 1}] $row] \
            [list [expr {$right - $x}]  [lsearch -sorted -integer $::xs $right] $row] \
            [list [expr {$y - $bottom}] $column [expr {[lsearch -sorted -integer $::ys $bottom] - 1}]] \
            [list [expr {$top - $y}]    $column [lsearch -sorted -integer $::ys $top]]]
        foreach exit [lsort -integer -index 0 $exits] {
            lassign $exit distance next_column next_row
            if {$next_column < 0 || $next_column >= $::columns || $next_row < 0 || $next_row >= $::rows} continue
            if {[vertical_free $next_column $next_row $next_row] && [horizontal_free $next_row $next_column $next_column]} {
                return [list $next_column $next_row]
            }
        }
    }
    return [list $column $row]
}

# ============================================================================
# Fixed points and flows
# ============================================================================
# A flow joins a fixed driver (input port, macro output, fenced register
# output) to a fixed load that it reaches through at most logic_depth
# unfenced gates. Clock nets, tie-offs and scan inputs are left out,
# because clock tree synthesis, placement and scan stitching make them.
proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc kind_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    if {[dict exists $::fence_of [$inst getName]]} { return fenced }
    if {[$master isSequential]} { return register }
    if {[string match *tie* [$master getName]]} { return tie }
    return gate
}

array set kind {}
set placed 0
foreach inst [$block getInsts] {
    set kind([$inst getId]) [kind_of $inst]
    if {$kind([$inst getId]) in {gate register fenced} && [$inst isPlaced]} { incr placed }
}

# Placement adds repair buffers, which break the walks, and moves the
# registers off their fences, so a placed database is refused.
if {$placed} { stop "$placed cells are placed; the check reads the floorplan" }

proc point_of_iterm {iterm} {
    set box [$iterm getBBox]
    return [list point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc point_of_bterm {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { return "" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    return [list point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {fence NAME} or {point X Y}, with a label for the breakdown
proc end_of_iterm {iterm} {
    set inst [$iterm getInst]
    if {$::kind([$inst getId]) eq "fenced"} {
        set fence [dict get $::fence_of [$inst getName]]
        return [list [list fence $fence] $fence]
    }
    return [list [point_of_iterm $iterm] [$inst getName]]
}

set flows   {}
set lost    0
set deep    0
array set tied {}

# Walks forward from one net and returns 1 when it reaches a fixed load.
proc walk {source source_end net depth} {
    if {[info exists ::visited([$net getId])]} { return 0 }
    set ::visited([$net getId]) 1
    set reached 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} continue
        set end [point_of_bterm $bterm]
        if {$end eq ""} { stop "port [$bterm getName] has no pin" }
        lappend ::flows [list $source $source_end [list $end [regsub {\[.*} [$bterm getName] ""]]]
        set reached 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getName] in {SCD SCE}} continue
        set inst [$iterm getInst]
        switch $::kind([$inst getId]) {
            macro - fenced {
                lappend ::flows [list $source $source_end [end_of_iterm $iterm]]
                set reached 1
            }
            register {
                incr ::lost
            }
            gate {
                if {$depth >= $::logic_depth} {
                    incr ::deep
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    if {[walk $source $source_end [$output getNet] [expr {$depth + 1}]]} { set reached 1 }
                }
            }
        }
    }
    if {$reached} { set ::tied([$net getId]) 1 }
    return $reached
}

set sources 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [is_clock_net $net]} continue
    set end [point_of_bterm $bterm]
    if {$end eq ""} { stop "port [$bterm getName] has no pin" }
    array unset visited
    walk "port:[$bterm getName]" [list $end [regsub {\[.*} [$bterm getName] ""]] $net 0
    incr sources
}
foreach inst [$block getInsts] {
    if {$kind([$inst getId]) ni {macro fenced}} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_clock_net $net]} continue
        array unset visited
        walk "[$inst getName]/[[$iterm getMTerm] getName]" [end_of_iterm $iterm] $net 0
        incr sources
    }
}
if {![llength $flows]} { stop "no flow between fixed points" }

# signal nets that no flow passes
set untied 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[is_clock_net $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $kind([[$driver getInst] getId]) eq "tie"} continue
    incr signal_nets
    if {![info exists tied([$net getId])]} { incr untied }
}

# ============================================================================
# Flow ends
# ============================================================================
# A fenced register stands at the point of its fence nearest to the other
# end, because placement pulls it to that side. The fence centre would add
# wire across the fence that a placement need not make, and a check that
# fails should fail on wires that every placement inside the fences needs.
proc nearest {value low high} {
    return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

# points on two boxes closest to each other: an overlap gives its middle
proc closest {low_a high_a low_b high_b} {
    if {$high_a < $low_b} { return [list $high_a $low_b] }
    if {$high_b < $low_a} { return [list $low_a $high_b] }
    set middle [expr {(max($low_a, $low_b) + min($high_a, $high_b)) / 2}]
    return [list $middle $middle]
}

proc box_distance {box x y} {
    lassign $box left bottom right top
    return [expr {abs($x - [nearest $x $left $right]) + abs($y - [nearest $y $bottom $top])}]
}

proc ends {first second} {
    if {[lindex $first 0] eq "point" && [lindex $second 0] eq "point"} {
        return [list [lrange $first 1 2] [lrange $second 1 2]]
    }
    if {[lindex $first 0] eq "fence" && [lindex $second 0] eq "point"} {
        return [lreverse [ends $second $first]]
    }
    if {[lindex $first 0] eq "point"} {
        lassign $first - x y
        set best ""
        foreach box [dict get $::fence_boxes [lindex $second 1]] {
            set distance [box_distance $box $x $y]
            if {$best eq "" || $distance < [lindex $best 0]} {
                lassign $box left bottom right top
                set best [list $distance [list [nearest $x $left $right] [nearest $y $bottom $top]]]
            }
        }
        return [list [list $x $y] [lindex $best 1]]
    }
    set best ""
    foreach box_a [dict get $::fence_boxes [lindex $first 1]] {
        lassign $box_a left_a bottom_a right_a top_a
        foreach box_b [dict get $::fence_boxes [lindex $second 1]] {
            lassign $box_b left_b bottom_b right_b top_b
            lassign [closest $left_a $right_a $left_b $right_b] x_a x_b
            lassign [closest $bottom_a $top_a $bottom_b $top_b] y_a y_b
            set distance [expr {abs($x_a - $x_b) + abs($y_a - $y_b)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [list $x_a $y_a] [list $x_b $y_b]]
            }
        }
    }
    return [lrange $best 1 2]
}

# ============================================================================
# Routes
# ============================================================================
# Over a macro only the layers it leaves open are used, so a route crosses
# an SRAM or a tile on Metal5 and turns only where a vertical layer is
# free. A flow takes both L shapes at half weight each when both are
# open, as a router spreads such wires, or the one that is open. Where
# neither is, A* on the grid gives a shortest path round the macros.
proc leg_free {leg} {
    lassign $leg direction fixed low high
    if {$low > $high} { lassign [list $high $low] low high }
    if {$direction eq "h"} { return [horizontal_free $fixed $low $high] }
    return [vertical_free $fixed $low $high]
}

proc free_move {column row next_column next_row} {
    if {$next_column < 0 || $next_column >= $::columns || $next_row < 0 || $next_row >= $::rows} { return 0 }
    if {$row == $next_row} {
        return [horizontal_free $row [expr {min($column, $next_column)}] [expr {max($column, $next_column)}]]
    }
    return [expr {[vertical_free $column $row $row] && [vertical_free $next_column $next_row $next_row]}]
}

# A step costs 2 and a turn 1, so among paths of equal length the one with
# the fewest vias wins, as in the router, rather than the first found.
proc a_star {start goal} {
    lassign $goal goal_column goal_row
    lassign $start column row
    array set cost {}
    array set parent {}
    array set bucket {}
    set cost($column,$row,-) 0
    set bound [expr {2 * (abs($goal_column - $column) + abs($goal_row - $row))}]
    set bucket($bound) [list [list $column $row -]]
    set last [expr {8 * ($::columns + $::rows)}]
    set reached ""
    while {$bound <= $last} {
        if {![info exists bucket($bound)] || ![llength $bucket($bound)]} {
            incr bound
            continue
        }
        set state [lindex $bucket($bound) end]
        set bucket($bound) [lreplace $bucket($bound) end end]
        lassign $state column row heading
        set here $cost($column,$row,$heading)
        if {2 * (abs($goal_column - $column) + abs($goal_row - $row)) + $here != $bound} continue
        if {$column == $goal_column && $row == $goal_row} {
            set reached $state
            break
        }
        foreach {step_column step_row next_heading} {1 0 h -1 0 h 0 1 v 0 -1 v} {
            set next_column [expr {$column + $step_column}]
            set next_row    [expr {$row + $step_row}]
            set next_cost [expr {$here + 2 + ($heading ne "-" && $heading ne $next_heading)}]
            set key $next_column,$next_row,$next_heading
            if {[info exists cost($key)] && $cost($key) <= $next_cost} continue
            if {![free_move $column $row $next_column $next_row]} continue
            set cost($key) $next_cost
            set parent($key) $state
            lappend bucket([expr {$next_cost + 2 * (abs($goal_column - $next_column) + abs($goal_row - $next_row))}]) \
                [list $next_column $next_row $next_heading]
        }
    }
    if {$reached eq ""} { return "" }

    # cells back to the start, merged into legs
    set states [list $reached]
    while {[info exists parent([join [lindex $states end] ,])]} {
        lappend states $parent([join [lindex $states end] ,])
    }
    set cells [lmap state [lreverse $states] { lrange $state 0 1 }]
    set legs {}
    set from [lindex $cells 0]
    set previous $from
    foreach cell [lrange $cells 1 end] {
        if {[lindex $cell 0] != [lindex $from 0] && [lindex $cell 1] != [lindex $from 1]} {
            lappend legs [leg_between $from $previous]
            set from $previous
        }
        set previous $cell
    }
    lappend legs [leg_between $from $previous]
    return $legs
}

proc leg_between {from to} {
    if {[lindex $from 1] == [lindex $to 1]} { return [list h [lindex $from 1] [lindex $from 0] [lindex $to 0]] }
    return [list v [lindex $from 0] [lindex $from 1] [lindex $to 1]]
}

proc routes {start goal} {
    lassign $start column row
    lassign $goal goal_column goal_row
    if {$column == $goal_column && $row == $goal_row} { return {} }
    set shapes {}
    foreach legs [list \
        [list [list h $row $column $goal_column] [list v $goal_column $row $goal_row]] \
        [list [list v $column $row $goal_row] [list h $goal_row $column $goal_column]]] {
        if {[leg_free [lindex $legs 0]] && [leg_free [lindex $legs 1]]} { lappend shapes $legs }
    }
    if {$column == $goal_column || $row == $goal_row} { set shapes [lrange $shapes 0 0] }
    if {[llength $shapes] == 2} { return [list [list 0.5 [lindex $shapes 0]] [list 0.5 [lindex $shapes 1]]] }
    if {[llength $shapes] == 1} { return [list [list 1.0 [lindex $shapes 0]]] }
    incr ::searched
    set legs [a_star $start $goal]
    if {$legs eq ""} { return "" }
    return [list [list 1.0 $legs]]
}

# ============================================================================
# Cut lines
# ============================================================================
# From each SRAM corner a vertical and a horizontal segment run outward to
# the nearest macro edge or the die edge.
proc reach {x y direction} {
    lassign $::die_box left bottom right top
    switch $direction {
        north { set end $top }
        south { set end $bottom }
        east  { set end $right }
        west  { set end $left }
    }
    foreach macro $::macros {
        lassign [lindex $macro 1] macro_left macro_bottom macro_right macro_top
        switch $direction {
            north { if {$x >= $macro_left && $x <= $macro_right && $macro_bottom > $y} { set end [expr {min($end, $macro_bottom)}] } }
            south { if {$x >= $macro_left && $x <= $macro_right && $macro_top < $y} { set end [expr {max($end, $macro_top)}] } }
            east  { if {$y >= $macro_bottom && $y <= $macro_top && $macro_left > $x} { set end [expr {min($end, $macro_left)}] } }
            west  { if {$y >= $macro_bottom && $y <= $macro_top && $macro_right < $x} { set end [expr {max($end, $macro_right)}] } }
        }
    }
    return $end
}

# {sram corner orientation at from to}: a vertical cut at x = at from y
# "from" to y "to", a horizontal one at y = at
set cuts {}
foreach sram [lsort -dictionary -index 0 $srams] {
    lassign $sram name box
    lassign $box left bottom right top
    regsub {[./].*} $name "" label
    foreach {corner x y north_south east_west} [list \
        SW $left $bottom south west  SE $right $bottom south east \
        NW $left $top    north west  NE $right $top    north east] {
        set end [reach $x $y $north_south]
        lappend cuts [list $label $corner vertical $x [expr {min($y, $end)}] [expr {max($y, $end)}]]
        set end [reach $x $y $east_west]
        lappend cuts [list $label $corner horizontal $y [expr {min($x, $end)}] [expr {max($x, $end)}]]
    }
}

# ============================================================================
# Tracks
# ============================================================================
# A track counts where it crosses the cut on a layer open at that point
# and keeps the layer's spacing from every supply wire.
set supply [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni [concat $horizontal_layers $vertical_layers]} continue
            dict lappend supply $layer [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
foreach layer [concat $horizontal_layers $vertical_layers] {
    if {![dict exists $supply $layer]} { dict set supply $layer {} }
}
if {![llength [concat {*}[dict values $supply]]]} { stop "no supply wire between $layer_bottom and $layer_top, so no power grid" }

set track_lines [dict create]
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer in $horizontal_layers} { dict set track_lines $layer [$grid getGridY] }
    if {$layer in $vertical_layers}   { dict set track_lines $layer [$grid getGridX] }
}
foreach layer [concat $horizontal_layers $vertical_layers] {
    if {![dict exists $track_lines $layer] || ![llength [dict get $track_lines $layer]]} { stop "no tracks on $layer" }
}

proc tracks {orientation at from to} {
    set layers [expr {$orientation eq "vertical" ? $::horizontal_layers : $::vertical_layers}]
    set total 0
    foreach layer_name $layers {
        set layer  [$::tech findLayer $layer_name]
        set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        set taken {}
        foreach box [dict get $::supply $layer_name] {
            lassign $box left bottom right top
            if {$orientation eq "vertical" && $left <= $at && $right >= $at} {
                lappend taken [list [expr {$bottom - $margin}] [expr {$top + $margin}]]
            }
            if {$orientation eq "horizontal" && $bottom <= $at && $top >= $at} {
                lappend taken [list [expr {$left - $margin}] [expr {$right + $margin}]]
            }
        }
        foreach macro $::macros {
            lassign $macro name box blocked
            if {$layer_name ni $blocked} continue
            lassign $box left bottom right top
            if {$orientation eq "vertical" && $left < $at && $right > $at} { lappend taken [list $bottom $top] }
            if {$orientation eq "horizontal" && $bottom < $at && $top > $at} { lappend taken [list $left $right] }
        }
        foreach track [dict get $::track_lines $layer_name] {
            if {$track < $from || $track > $to} continue
            set free 1
            foreach span $taken {
                if {$track > [lindex $span 0] && $track < [lindex $span 1]} { set free 0; break }
            }
            incr total $free
        }
    }
    return $total
}

# ============================================================================
# Count
# ============================================================================
# Each cut is kept as grid indices: a vertical cut at column line "line"
# over rows low to high - 1, a horizontal one at row line "line".
set cut_index {}
foreach cut $cuts {
    lassign $cut label corner orientation at from to
    if {$orientation eq "vertical"} {
        lappend cut_index [list v [lsearch -sorted -integer $xs $at] [lsearch -sorted -integer $ys $from] [lsearch -sorted -integer $ys $to]]
    } else {
        lappend cut_index [list h [lsearch -sorted -integer $ys $at] [lsearch -sorted -integer $xs $from] [lsearch -sorted -integer $xs $to]]
    }
}

# a leg crosses a vertical cut when it moves from column line - 1 to line
proc crossings {legs} {
    set hits [dict create]
    foreach leg $legs {
        lassign $leg direction fixed first second
        set low  [expr {min($first, $second)}]
        set high [expr {max($first, $second)}]
        set number 0
        foreach cut $::cut_index {
            lassign $cut orientation line span_low span_high
            if {($direction eq "h") == ($orientation eq "v") &&
                $fixed >= $span_low && $fixed < $span_high && $line > $low && $line <= $high} {
                dict set hits $number 1
            }
            incr number
        }
    }
    return [dict keys $hits]
}

set searched 0
set unrouted 0
array set flow_weight {}
array set net_weight {}
array set must_cross {}
array set must_pair {}
array set route_cache {}
foreach flow $flows {
    lassign $flow source first second
    lassign [ends [lindex $first 0] [lindex $second 0]] start goal
    set start [cell_of {*}$start]
    set goal  [cell_of {*}$goal]
    set key "$start $goal"
    if {![info exists route_cache($key)]} {
        set found [routes $start $goal]
        if {$found eq "" && $start ne $goal} {
            incr unrouted
            if {$unrouted <= 5} {
                puts "      no route for $source > [lindex $second 1], cells $start to $goal"
            }
            set route_cache($key) {}
            continue
        }
        set crossed [dict create]
        foreach shape $found {
            lassign $shape weight legs
            foreach number [crossings $legs] {
                dict set crossed $number [expr {[dict exists $crossed $number] ? [dict get $crossed $number] + $weight : $weight}]
            }
        }
        set route_cache($key) $crossed
    }

    # A flow must cross a cut when every shape it may take crosses it.
    set pair "[lindex $first 1] > [lindex $second 1]"
    dict for {number weight} $route_cache($key) {
        set flow_weight($number) [expr {[info exists flow_weight($number)] ? $flow_weight($number) + $weight : $weight}]
        if {![info exists net_weight($number,$source)] || $net_weight($number,$source) < $weight} {
            set net_weight($number,$source) $weight
        }
        if {$weight >= 1.0} {
            set must_cross($number,$source) 1
            set must_pair($number,$pair,$source) 1
        }
    }
}

# ============================================================================
# Report
# ============================================================================
puts [format "fixed drivers %d, flows %d, signal nets %d, not tied to fixed points %d" \
    $sources [llength $flows] $signal_nets $untied]
puts [format "loads at unfenced registers %d, beyond %d gates %d, A* routes %d, unrouted flows %d" \
    $lost $logic_depth $deep $searched $unrouted]
puts [format "grid %d x %d cells of at most %.1f um, share limit %.0f%%" $columns $rows $grid_step [expr {100 * $share_limit}]]
puts "nets must cross the cut, expected also counts a net at half where one of its two L shapes crosses, share is nets over tracks"
puts ""
puts [format "%-7s %-6s %-10s %-30s %7s %8s %6s %6s %6s" sram corner direction from-to flows expected nets tracks share]

set expected_by_cut [dict create]
foreach key [array names net_weight] {
    lassign [split $key ,] number
    dict set expected_by_cut $number [expr {[dict exists $expected_by_cut $number] ? [dict get $expected_by_cut $number] + $net_weight($key) : $net_weight($key)}]
}
set nets_by_cut [dict create]
foreach key [array names must_cross] {
    dict incr nets_by_cut [lindex [split $key ,] 0]
}

set over {}
set number 0
foreach cut $cuts {
    lassign $cut label corner orientation at from to
    if {$orientation eq "vertical"} {
        set span "x [um $at], y [um $from]-[um $to]"
    } else {
        set span "y [um $at], x [um $from]-[um $to]"
    }
    set flow_count [expr {[info exists flow_weight($number)] ? $flow_weight($number) : 0}]
    set expected   [expr {[dict exists $expected_by_cut $number] ? [dict get $expected_by_cut $number] : 0}]
    set net_count  [expr {[dict exists $nets_by_cut $number] ? [dict get $nets_by_cut $number] : 0}]
    set track_count [tracks $orientation $at $from $to]
    if {$track_count == 0} {
        set share [expr {$net_count > 0 ? "inf" : "-"}]
    } else {
        set share [format %.0f%% [expr {100.0 * $net_count / $track_count}]]
    }
    puts [format "%-7s %-6s %-10s %-30s %7.1f %8.1f %6d %6d %6s" $label $corner $orientation $span $flow_count $expected $net_count $track_count $share]
    if {$net_count > $share_limit * $track_count} {
        lappend over [list $number $label $corner $orientation $span $net_count $track_count]
    }
    incr number
}
puts ""

# the largest groups behind every cut over its share
foreach item $over {
    lassign $item number label corner orientation span net_count track_count
    fail [format "%s %s %s cut (%s): %d nets on %d tracks, over %.0f%%" \
        $label $corner $orientation $span $net_count $track_count [expr {100 * $share_limit}]]
    set pairs [dict create]
    foreach key [array names must_pair "$number,*"] {
        dict incr pairs [lindex [split $key ,] 1]
    }
    foreach {pair count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pairs] 0 19] {
        puts [format "      %5d nets  %s" $count $pair]
    }
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {$unrouted} { fail "$unrouted flows found no route" }
if {$failures} {
    puts [format "check_cutlines: %d of %d cut lines over %.0f%% of their tracks, %d failures (%.0f s)" \
        [llength $over] [llength $cuts] [expr {100 * $share_limit}] $failures $seconds]
    exit 1
}
puts [format "check_cutlines: %d cut lines within %.0f%% of their tracks (%.0f s)" \
    [llength $cuts] [expr {100 * $share_limit}] $seconds]
