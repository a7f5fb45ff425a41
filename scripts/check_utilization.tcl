# ============================================================================
# check_utilization.tcl : tile utilization and macro channel widths
# ============================================================================
#
# openroad -no_init -exit scripts/check_utilization.tcl, from the project
# root, with XTC_TILE_PLACED_ODB, XTC_TILE_ODB and XTC_TOP_ODB in the
# environment.
#
# Utilization counts every cell with a signal pin. Fill and decap cells have
# none and are left out; the kit has no tap cell. A channel is the free strip
# between the facing edges of two tiles, with no macro in it. Strips between
# a tile and an SRAM are listed but are not channels.

set target_utilization    52.0
set utilization_tolerance 2.0
set channel_limit         40.0

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc finish {} {
    if {$::failures} {
        puts "check_utilization: $::failures failure(s)"
        exit 1
    }
    puts "check_utilization: clean"
    exit 0
}

proc load {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name: no readable database"
        finish
    }
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $::env($name)} message] || [$database getChip] eq "NULL"} {
        fail "$name: cannot read $::env($name) $message"
        finish
    }
    return [[$database getChip] getBlock]
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# ============================================================================
# Tile utilization
# ============================================================================
# The outline is fixed from the placed tile, before the clock tree and its
# hold buffers, so the target is judged there. The final tile is reported.
proc utilization {name judged} {
    set block [load $name]
    if {[$block getName] ne "xtc_tile"} {
        fail "$name holds [$block getName], not xtc_tile"
        return
    }
    set cell_area 0.0
    set cells     0
    set skipped   0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} {
            incr skipped
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set die         [$block getDieArea]
    set die_area    [expr {[$die dx] * double([$die dy])}]
    set utilization [expr {100.0 * $cell_area / $die_area}]
    set stage       [expr {$judged ? "placed" : "final"}]
    puts [format "check_utilization tile %s utilization %.2f%%  cells %d (%.0f um2, %d fill and decap left out)  die %.2f x %.2f um  %s" \
        $stage $utilization $cells [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}] $skipped \
        [um $block [$die dx]] [um $block [$die dy]] \
        [expr {$judged ? [format "target %.1f +- %.1f" $::target_utilization $::utilization_tolerance] : "reported"}]]
    if {!$cells} {
        fail "the $stage tile database holds no cell"
    } elseif {$judged && abs($utilization - $::target_utilization) > $::utilization_tolerance} {
        fail [format "placed tile utilization %.2f%%, target %.1f +- %.1f" $utilization $::target_utilization $::utilization_tolerance]
    }
}

utilization XTC_TILE_PLACED_ODB 1
utilization XTC_TILE_ODB        0

# ============================================================================
# Channels at the top
# ============================================================================
set block [load XTC_TOP_ODB]
if {[$block getName] ne "xtc_top"} {
    fail "XTC_TOP_ODB holds [$block getName], not xtc_top"
    finish
}

# {name kind left bottom right top} of every macro, in um
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box  [$inst getBBox]
    set kind [expr {[$master getName] eq "xtc_tile" ? "tile" : "SRAM"}]
    lappend macros [list [$inst getName] $kind \
        [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}
set tile_count [llength [lsearch -all -index 1 $macros tile]]
set sram_count [llength [lsearch -all -index 1 $macros SRAM]]
if {$tile_count != 6 || $sram_count != 8} {
    fail "$tile_count tiles and $sram_count SRAMs placed, expected 6 and 8"
    finish
}

proc overlaps {low_a high_a low_b high_b} {
    return [expr {min($high_a, $high_b) - max($low_a, $low_b) > 0}]
}

# The strip between two macros: {axis gap left bottom right top}, or {}
# where they neither face each other nor leave a gap.
proc strip {a b} {
    lassign $a -> -> ax0 ay0 ax1 ay1
    lassign $b -> -> bx0 by0 bx1 by1
    if {[overlaps $ay0 $ay1 $by0 $by1]} {
        set low  [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$bx0 >= $ax1} { return [list x [expr {$bx0 - $ax1}] $ax1 $low $bx0 $high] }
        if {$ax0 >= $bx1} { return [list x [expr {$ax0 - $bx1}] $bx1 $low $ax0 $high] }
    }
    if {[overlaps $ax0 $ax1 $bx0 $bx1]} {
        set low  [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$by0 >= $ay1} { return [list y [expr {$by0 - $ay1}] $low $ay1 $high $by0] }
        if {$ay0 >= $by1} { return [list y [expr {$ay0 - $by1}] $low $by1 $high $ay0] }
    }
    return {}
}

set channels 0
set widest   0.0
foreach a $macros {
    if {[lindex $a 1] ne "tile"} continue
    foreach b $macros {
        if {[lindex $a 0] eq [lindex $b 0]} continue
        if {[lindex $b 1] eq "tile" && [lindex $a 0] > [lindex $b 0]} continue
        set found [strip $a $b]
        if {![llength $found]} continue
        lassign $found axis gap left bottom right top

        # Macros inside the strip hide that part of the facing edges.
        set open [expr {$axis eq "x" ? [list [list $bottom $top]] : [list [list $left $right]]}]
        foreach c $macros {
            if {[lindex $c 0] in [list [lindex $a 0] [lindex $b 0]]} continue
            lassign $c -> -> cx0 cy0 cx1 cy1
            if {![overlaps $left $right $cx0 $cx1] || ![overlaps $bottom $top $cy0 $cy1]} continue
            lassign [expr {$axis eq "x" ? [list $cy0 $cy1] : [list $cx0 $cx1]}] low high
            set remaining {}
            foreach piece $open {
                lassign $piece start end
                if {$low > $start} { lappend remaining [list $start [expr {min($end, $low)}]] }
                if {$high < $end}  { lappend remaining [list [expr {max($start, $high)}] $end] }
            }
            set open $remaining
        }
        set facing 0.0
        foreach piece $open { set facing [expr {$facing + max(0.0, [lindex $piece 1] - [lindex $piece 0])}] }
        if {$facing <= 0.0} continue

        set narrow [expr {[lindex $b 1] eq "tile"}]
        set label [format "%s to %s" [lindex $a 0] [lindex $b 0]]
        puts [format "check_utilization %-12s %-34s %8.2f um  facing %8.2f um  %s" \
            [expr {$narrow ? "channel" : "band"}] $label $gap $facing \
            [expr {$narrow ? "limit $channel_limit" : "not a channel"}]]
        if {!$narrow} continue
        incr channels
        set widest [expr {max($widest, $gap)}]
        if {$gap > $channel_limit + 0.005} { fail [format "channel %s is %.2f um, over %.1f" $label $gap $channel_limit] }
    }
}
puts [format "check_utilization top channels %d, widest %.2f um, limit %.1f" $channels $widest $channel_limit]
if {$channels < 5} { fail "$channels channels found, the five between tiles at least expected" }

finish
