# ============================================================================
# check_floorplan_top.tcl : top floorplan, pins and layers against the plan
# ============================================================================

# openroad -exit -no_init scripts/check_floorplan_top.tcl, from the project's
# root, with CHECK_ODB naming the database. Exits 1 on any violation.
set flow_dir  [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow/xtc_top"}]
set odb_file  $::env(CHECK_ODB)
set ::failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

read_db $odb_file
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]
set tolerance  0.01

# ============================================================================
# Macros
# ============================================================================
set masters [dict create \
    tile    xtc_tile \
    gain    RM_IHPSG13_1P_256x64_c2_bm_bist \
    capture RM_IHPSG13_1P_256x32_c2_bm_bist]
set expected [dict create tile 6 gain 6 capture 2]

# macro boxes by kind and number, {left bottom right top}
set boxes [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set master [[$inst getMaster] getName]
    set kind ""
    dict for {name cell} $masters { if {$cell eq $master} { set kind $name } }
    if {$kind eq ""} {
        fail "macro [$inst getName] of unexpected master $master"
        continue
    }
    regexp {([0-9]+)} [$inst getName] -> number
    set box [$inst getBBox]
    dict set boxes $kind [scan $number %d] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] stands [$inst getOrient], not R0"
    }
    lassign [dict get $boxes $kind [scan $number %d]] left bottom right top
    if {$left < $die_left - $tolerance || $right > $die_right + $tolerance ||
        $bottom < $die_bottom - $tolerance || $top > $die_top + $tolerance} {
        fail "[$inst getName] lies outside the die"
    }
}
set counted 1
dict for {kind count} $expected {
    set found [expr {[dict exists $boxes $kind] ? [lsort -integer [dict keys [dict get $boxes $kind]]] : {}}]
    set wanted {}
    for {set number 0} {$number < $count} {incr number} { lappend wanted $number }
    if {$found ne $wanted} {
        fail "$kind macros numbered $found, expected $wanted"
        set counted 0
    }
}
if {!$counted} {
    puts "check_floorplan_top: $failures violations"
    exit 1
}
if {!$failures} { pass "6 tiles, 6 gain SRAMs and 2 capture SRAMs, all R0, fixed and inside the die" }

# no overlap between macros
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
            incr overlaps
        }
    }
}
if {!$overlaps} { pass "no macros overlap" }

# SRAM pins face south: every signal pin on the macro's bottom edge
set pins_south 1
foreach inst $macros {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
    set bottom [[$inst getBBox] yMin]
    set away 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] yMin] > $bottom + 1} { incr away }
    }
    if {$away} {
        fail "[$inst getName]: $away signal pins off its south edge"
        set pins_south 0
    }
}
if {$pins_south} { pass "every SRAM signal pin on its south edge" }

# tiles in one row, in line order, along the south edge
set before $failures
set tiles [dict get $boxes tile]
set previous_right ""
set widest_channel 0
foreach line [lsort -integer [dict keys $tiles]] {
    lassign [dict get $tiles $line] left bottom right top
    if {abs($bottom - [lindex [dict get $tiles 0] 1]) > $tolerance} {
        fail "tile $line is not in the row of tile 0"
    }
    if {$previous_right ne ""} {
        set channel [expr {$left - $previous_right}]
        set widest_channel [expr {max($widest_channel, $channel)}]
        if {$channel < 0} {
            fail "tile $line is not east of tile [expr {$line - 1}]"
        } elseif {$channel > 40.0 + $tolerance} {
            fail "channel west of tile $line is [format %.2f $channel] um, over 40"
        }
    }
    set previous_right $right
}
if {[lindex [dict get $tiles 0] 1] - $die_bottom > 20.0} {
    fail "the tile row stands [format %.2f [expr {[lindex [dict get $tiles 0] 1] - $die_bottom}]] um above the south edge"
}
if {$failures == $before} { pass "tiles in one row in line order, widest channel [format %.2f $widest_channel] um" }

# gain SRAM L over tile L at the north edge; G2 and G3 flush with the
set before $failures
# outer edges of tiles 2 and 3
set gains [dict get $boxes gain]
foreach line [lsort -integer [dict keys $gains]] {
    lassign [dict get $gains $line] left bottom right top
    lassign [dict get $tiles $line] tile_left tile_bottom tile_right tile_top
    if {$die_top - $top > 4.0} {
        fail "gain SRAM $line ends [format %.2f [expr {$die_top - $top}]] um below the north edge"
    }
    if {$left < $tile_left - $tolerance || $right > $tile_right + $tolerance} {
        fail "gain SRAM $line is not over tile $line"
    }
}
if {abs([lindex [dict get $gains 2] 0] - [lindex [dict get $tiles 2] 0]) > $tolerance} {
    fail "gain SRAM 2 is not flush with the west edge of tile 2"
}
if {abs([lindex [dict get $gains 3] 2] - [lindex [dict get $tiles 3] 2]) > $tolerance} {
    fail "gain SRAM 3 is not flush with the east edge of tile 3"
}
if {$failures == $before} { pass "gain SRAMs over their tiles at the north edge, G2 and G3 flush" }

# capture SRAMs over channels 1/2 and 3/4, clear of the tiles
set before $failures
foreach {number west} {0 1 1 3} {
    lassign [dict get $boxes capture $number] left bottom right top
    set channel_middle [expr {([lindex [dict get $tiles $west] 2] + [lindex [dict get $tiles [expr {$west + 1}]] 0]) / 2.0}]
    if {$left > $channel_middle || $right < $channel_middle} {
        fail "capture SRAM $number is not over channel $west/[expr {$west + 1}]"
    }
    if {$bottom < [lindex [dict get $tiles 0] 3]} {
        fail "capture SRAM $number reaches into the tile row"
    }
}
if {$failures == $before} { pass "capture SRAMs over channels 1/2 and 3/4" }

# ============================================================================
# Pins
# ============================================================================
# gap between gain SRAMs L and L+1: {west east}
proc gap {gains line} {
    return [list [lindex [dict get $gains $line] 2] [lindex [dict get $gains [expr {$line + 1}]] 0]]
}

set sides [dict create]
set before $failures
set layers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port [$bterm getName] has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[um [$box yMax]] >= $die_top - $tolerance} {
        set side north
    } elseif {[um [$box yMin]] <= $die_bottom + $tolerance} {
        set side south
    } else {
        set side other
    }
    dict set sides [$bterm getName] [list $side $x]
    dict set layers [$bterm getName] [[$box getTechLayer] getName]
}

# {pattern side {west east}}
set rules {}
lappend rules [list {seq_*}                 north [gap $gains 2]]
lappend rules [list {core_clk}              north [gap $gains 2]]
lappend rules [list {fabric_clk}            north [gap $gains 2]]
lappend rules [list {*_rst_n}               north [gap $gains 2]]
lappend rules [list {s_axi_*}               north [gap $gains 1]]
lappend rules [list {scan_*}                north [gap $gains 3]]
for {set line 0} {$line < 6} {incr line} {
    lassign [dict get $tiles $line] left bottom right top
    lappend rules [list "dac_data$line\\\[*" south [list $left $right]]
}
lappend rules [list {dac_align} south [list [lindex [dict get $tiles 2] 2] [lindex [dict get $tiles 3] 0]]]

dict for {name place} $sides {
    lassign $place side x
    set matched 0
    foreach rule $rules {
        lassign $rule pattern want range
        if {![string match $pattern $name]} continue
        set matched 1
        lassign $range west east
        if {$side ne $want || $x < $west || $x > $east} {
            fail "pin $name at $side x [format %.2f $x], expected $want between [format %.2f $west] and [format %.2f $east]"
        }
        break
    }
    if {!$matched} { fail "pin $name has no rule" }
    if {$side eq "north" && [dict get $layers $name] ni {Metal2 Metal4}} {
        fail "pin $name is on [dict get $layers $name], not Metal2 or Metal4"
    }
}
if {$failures == $before} { pass "[dict size $sides] pins on their sides and in their gaps" }

# ============================================================================
# Layers
# ============================================================================
# no signal wire or pin above Metal5, and no supply shape on TopMetal2
set tech        [[ord::get_db] getTech]
set top_routing [[$tech findLayer Metal5] getRoutingLevel]
set above 0
foreach name [dict keys $layers] {
    if {[[$tech findLayer [dict get $layers $name]] getRoutingLevel] > $top_routing} { incr above }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
                    fail "supply shape of [$net getName] on TopMetal2"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_routing} { incr above; break }
    }
}
if {$above} { fail "$above signal nets or pins above Metal5" } else { pass "no signal net or pin above Metal5" }

# flow settings: top routing layer and the grid's layers
proc setting {file pattern} {
    set handle [open $file]
    set found {}
    foreach line [split [read $handle] "\n"] {
        set line [regsub {#.*$} $line ""]
        if {[regexp $pattern $line -> value]} { lappend found [string trim $value] }
    }
    close $handle
    return $found
}
set max_layer [setting $flow_dir/config.mk {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)}]
if {$max_layer ne "Metal5"} { fail "MAX_ROUTING_LAYER is '$max_layer', not Metal5" } else { pass "MAX_ROUTING_LAYER Metal5" }
set signal_layers [setting $flow_dir/fastroute.tcl {set_routing_layers.*-signal\s+\S+-(\S+)}]
if {$signal_layers ne "Metal5"} { fail "fastroute.tcl routes signals up to '$signal_layers'" }
set grid_tm2 [setting $flow_dir/pdn.tcl {(TopMetal2)}]
if {[llength $grid_tm2]} { fail "the grid settings use TopMetal2" } else { pass "no TopMetal2 in the grid settings" }

if {$failures} {
    puts "check_floorplan_top: $failures violations"
    exit 1
}
puts "check_floorplan_top: clean"
