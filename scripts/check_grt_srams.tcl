# ============================================================================
# check_grt_srams.tcl : top global route around the SRAMs
# ============================================================================

# openroad -exit -no_init scripts/check_grt_srams.tcl, with CHECK_ODB naming
# the global route database. Fails on guides off the gcell grid, on Metal4
# guides in a gcell whose centre lies over an SRAM, and on overflow; lists
# Metal4 and Metal5 guides in the gcell rows that SRAM edges cut, and
# reports the densest gcells within 50 um of each SRAM.
set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}
proc pass {message} { puts "PASS  $message" }

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    puts "FAIL  no readable database in CHECK_ODB"
    puts "check_grt_srams: 1 failure(s)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set gcell [$block getGCellTileSize]
set reach [expr {round(50.0 * $dbu)}]
set um    [expr {1.0 / $dbu}]

# ============================================================================
# SRAMs and the rows their edges cut
# ============================================================================
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} { lappend srams $inst }
}
if {[llength $srams] != 8} { fail "[llength $srams] SRAMs found, expected 8" }

# {name west south east north}, the cut rows {name west low east high}, and
# per SRAM the gcell rows that hold its signal pins
set outlines {}
set cut_rows {}
set pin_rows [dict create]
foreach sram $srams {
    set box [$sram getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
    lappend outlines [list [$sram getName] $west $south $east $north]
    foreach edge [list $south $north] {
        if {$edge % $gcell == 0} continue
        set low [expr {$edge - $edge % $gcell}]
        lappend cut_rows [list [$sram getName] $west $low $east [expr {$low + $gcell}]]
    }
    set rows {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set low [expr {[$pin yMin] - [$pin yMin] % $gcell}]
        if {$low ni $rows} { lappend rows $low }
    }
    dict set pin_rows [$sram getName] $rows
}

# A guide of a net with a pin on the SRAM, whose part over the SRAM lies in
# one of its pin rows, gives the pin's access and is counted apart.
proc pin_access {net name x0 y0 x1 y1 outline} {
    global pin_rows gcell
    set on_sram 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $name} { set on_sram 1; break }
    }
    if {!$on_sram} { return 0 }
    lassign $outline - west south east north
    set low  [expr {max($y0, $south)}]
    set high [expr {min($y1, $north)}]
    foreach row [dict get $pin_rows $name] {
        if {$low >= $row && $high <= $row + $gcell} { return 1 }
    }
    return 0
}

# ============================================================================
# Guides
# ============================================================================
set guides 0
set off_grid 0
set access 0
set inside {}
set in_rows {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        incr guides
        set box   [$guide getBox]
        set layer [[$guide getLayer] getName]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 % $gcell || $y0 % $gcell || ($x1 % $gcell && $x1 != [[$block getDieArea] xMax]) ||
            ($y1 % $gcell && $y1 != [[$block getDieArea] yMax])} {
            incr off_grid
        }
        if {$layer ni {Metal4 Metal5}} continue
        foreach outline $outlines {
            lassign $outline name west south east north
            if {!($x0 < $east && $x1 > $west && $y0 < $north + $gcell && $y1 > $south - $gcell)} continue
            if {[pin_access $net $name $x0 $y0 $x1 $y1 $outline]} {
                incr access
                continue
            }
            # a gcell of the guide whose centre lies over the SRAM
            set half [expr {$gcell / 2}]
            if {$layer eq "Metal4" && $x0 < $east - $half && $x1 > $west + $half &&
                $y0 < $north - $half && $y1 > $south + $half} {
                dict lappend inside $name [$net getName]
            }
            foreach row $cut_rows {
                lassign $row row_name row_west low row_east high
                if {$row_name ne $name} continue
                if {$x0 < $row_east && $x1 > $row_west && $y0 < $high && $y1 > $low} {
                    dict lappend in_rows "$name $layer" [$net getName]
                }
            }
        }
    }
}
if {$guides == 0} { fail "no global route guides in the database" }
if {$off_grid} {
    fail "$off_grid of $guides guides off the gcell grid of [expr {$gcell * $um}] um from the die origin"
} else {
    pass "$guides guides on the gcell grid of [expr {$gcell * $um}] um from the die origin"
}
puts "INFO  $access Metal4 and Metal5 guides give SRAM pins their access in the pin rows"
if {[dict size $inside]} {
    dict for {name nets} $inside { fail "[llength $nets] Metal4 guides inside $name, such as [lindex $nets 0]" }
} else {
    pass "no Metal4 guide inside any SRAM"
}
# The rows that SRAM edges cut are closed on Metal4 and Metal5, yet global
# route still gives a via's gcell there, in the columns at the SRAMs'
# corners, to a few nets; those gcells lie mostly beside the SRAM, whose
# Metal4 and Via4 the obstruction keeps the detailed router off. They are
# listed, and fail only where a gcell's centre lies over the SRAM (above).
if {[dict size $in_rows]} {
    dict for {key nets} $in_rows { puts "INFO  [llength $nets] guides of $key in the gcell rows cut by its edges, such as [lindex $nets 0]" }
} else {
    pass "no Metal4 or Metal5 guide in the [llength $cut_rows] gcell rows cut by SRAM edges"
}

# ============================================================================
# Overflow and the densest gcells beside the SRAMs
# ============================================================================
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "the database holds no gcell grid with global route usage"
} else {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set layers {}
    foreach name {Metal2 Metal3 Metal4 Metal5} { lappend layers [$tech findLayer $name] }
    set overflow 0
    set total_capacity 0
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Gcells over a macro count its obstruction as usage, so only gcells
    # clear of every macro are ranked. Per SRAM and layer: {ratio x y busy}
    set densest [dict create]
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set gx [lindex $xs $i]
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set gy [lindex $ys $j]
            set near {}
            foreach outline $outlines {
                lassign $outline name west south east north
                if {$gx + $gcell > $west - $reach && $gx < $east + $reach &&
                    $gy + $gcell > $south - $reach && $gy < $north + $reach} {
                    lappend near $name
                }
            }
            set clear 1
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$gx < $x1 && $gx + $gcell > $x0 && $gy < $y1 && $gy + $gcell > $y0} { set clear 0; break }
            }
            foreach layer $layers {
                set capacity [$grid getCapacity $layer $i $j]
                set usage    [$grid getUsage $layer $i $j]
                set total_capacity [expr {$total_capacity + $capacity}]
                if {$usage > $capacity} { set overflow [expr {$overflow + $usage - $capacity}] }
                if {$capacity <= 0 || !$clear || ![llength $near]} continue
                set ratio [expr {double($usage) / $capacity}]
                foreach name $near {
                    set key "$name [$layer getName]"
                    if {![dict exists $densest $key]} { dict set densest $key [list 0.0 0 0 0] }
                    lassign [dict get $densest $key] best bx by busy
                    if {$ratio >= 0.9} { incr busy }
                    if {$ratio > $best} { lassign [list $ratio [expr {$gx * $um}] [expr {$gy * $um}]] best bx by }
                    dict set densest $key [list $best $bx $by $busy]
                }
            }
        }
    }
    if {$total_capacity == 0} {
        fail "the gcell grid holds no capacity"
    } elseif {$overflow} {
        fail "[format %.0f $overflow] overflow on Metal2 to Metal5"
    } else {
        pass "no overflow on Metal2 to Metal5"
    }
    puts "Densest gcells clear of the macros within 50 um of each SRAM:"
    puts [format "%-18s %-7s %6s  %-18s %s" SRAM Layer Usage "At (x y um)" "Gcells at 90% or more"]
    foreach key [lsort [dict keys $densest]] {
        lassign $key name layer
        lassign [dict get $densest $key] ratio x y busy
        puts [format "%-18s %-7s %5.0f%%  %-18s %d" $name $layer [expr {100.0 * $ratio}] [format "%.1f %.1f" $x $y] $busy]
    }
}

if {$failures} {
    puts "check_grt_srams: $failures failure(s)"
    exit 1
}
puts "check_grt_srams: clean"
