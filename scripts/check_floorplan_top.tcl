# ============================================================================
# check_floorplan_top.tcl : top floorplan, pins and layers against the plan
# ============================================================================

# openroad -exit -no_init scripts/check_floorplan_top.tcl, from the project's
# root, with CHECK_ODB naming the database. Exits 1 on any violation.
set flow_dir  [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow/xtc_top"}]
set odb_file  $::env(CHECK_ODB)

# fail, pass, microns, is_repeater, repeater_output and setting
set ::check_floorplan_procedures_only 1
source [file join [file dirname [info script]] check_floorplan.tcl]
set ::failures 0

read_db $odb_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_left   [microns $block [$die xMin]]
set die_right  [microns $block [$die xMax]]
set die_bottom [microns $block [$die yMin]]
set die_top    [microns $block [$die yMax]]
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
    dict set boxes $kind [scan $number %d] [list [microns $block [$box xMin]] [microns $block [$box yMin]] [microns $block [$box xMax]] [microns $block [$box yMax]]]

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
if {[lindex [dict get $tiles 0] 1] - $die_bottom > 30.0} {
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

# Capture SRAMs clear of the tiles, 150 um clear of each pin gap (0/1, 2/3
# and 4/5), and with a channel of at least 40 um between the top edge and
# the port band (45 um) and its pin strip (12 um) under the gain SRAMs.
set before $failures
set gain_bottom [lindex [dict get $gains 0] 1]
foreach number {0 1} {
    lassign [dict get $boxes capture $number] left bottom right top
    if {$bottom < [lindex [dict get $tiles 0] 3]} {
        fail "capture SRAM $number reaches into the tile row"
    }
    foreach line {0 2 4} {
        set west [lindex [dict get $gains $line] 2]
        set east [lindex [dict get $gains [expr {$line + 1}]] 0]
        if {$right > $west - 150.0 && $left < $east + 150.0} {
            fail "capture SRAM $number is within 150 um of pin gap $line/[expr {$line + 1}]"
        }
    }
    if {$gain_bottom - $top < 45.0 + 12.0 + 40.0 - $tolerance} {
        fail "capture SRAM $number leaves [format %.2f [expr {$gain_bottom - $top - 57.0}]] um of channel under the port band, under 40"
    }
}
if {$failures == $before} { pass "capture SRAMs clear of the pin gaps, with a channel under the port band" }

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
    set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[microns $block [$box yMax]] >= $die_top - $tolerance} {
        set side north
    } elseif {[microns $block [$box yMin]] <= $die_bottom + $tolerance} {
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
lappend rules [list {s_axi_*}               north [gap $gains 0]]
lappend rules [list {scan_*}                north [gap $gains 4]]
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
proc file_text {file} {
    set handle [open $file]
    set text [regsub -all -line {#.*$} [read $handle] ""]
    close $handle
    return $text
}
set max_layer [setting [file_text $flow_dir/config.mk] MAX_ROUTING_LAYER]
if {$max_layer ne "Metal5"} { fail "MAX_ROUTING_LAYER is '$max_layer', not Metal5" } else { pass "MAX_ROUTING_LAYER Metal5" }
set signal_layers ""
regexp -line {set_routing_layers.*-signal\s+\S+-(\S+)} [file_text $flow_dir/fastroute.tcl] -> signal_layers
if {$signal_layers ne "Metal5"} { fail "fastroute.tcl routes signals up to '$signal_layers'" }
if {[string match *TopMetal2* [file_text $flow_dir/pdn.tcl]]} { fail "the grid settings use TopMetal2" } else { pass "no TopMetal2 in the grid settings" }

# ============================================================================
# Scan chains
# ============================================================================
# Chains 24 to 27 hold core_clk flops and chain 28 the fabric_clk flops, at
# most 1,000 each. A reset synchronizer's first stage may feed only its own
# second stage, so it never ends a chain.
set chain_clocks [dict create 24 core_clk 25 core_clk 26 core_clk 27 core_clk 28 fabric_clk]
set chain_limit  1000

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [repeater_input $inst]
        } else {
            break
        }
    }
    return ""
}

proc driven_by_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return 0 }
        set net [repeater_input [$driver getInst]]
    }
    return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[regexp {^sg13g2_df} [$master getName]]} {
        incr plain_flops
    }
}
if {$plain_flops} { fail "$plain_flops flops without scan" }

# first stages: constant D, asynchronous clear from a reset port
set first_stages [dict create]
foreach flop $scan_flops {
    set clear [$flop findITerm RESET_B]
    set data  [[$flop findITerm D] getNet]
    if {$clear eq "NULL" || $data eq "NULL" || ![driven_by_port [$clear getNet]]} continue
    set driver [$data getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict set first_stages [$flop getName] 1
    }
}
if {[dict size $first_stages] != 2} {
    fail "[dict size $first_stages] reset synchronizer first stages found, expected 2"
}

set visited [dict create]
set before  $failures
dict for {chain clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net      [$port getNet]
    set length   0
    set foreign  0
    set previous ""
    while {1} {
        # the one scan input or scan output behind repeaters
        lassign [scan_hop $net] next outputs
        if {[llength $outputs]} {
            if {$outputs ne [list "scan_out\[$chain\]"]} { fail "chain $chain ends at $outputs" }
            if {$previous ne "" && [dict exists $first_stages [$previous getName]]} {
                fail "chain $chain ends on the synchronizer first stage [$previous getName]"
            }
            break
        }
        if {[llength $next] != 1} {
            fail "chain $chain forks or stops after $length flops ([llength $next] scan inputs)"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $visited [$flop getName]]} {
            fail "chain $chain loops at [$flop getName]"
            break
        }
        if {$previous ne "" && [dict exists $first_stages [$previous getName]] &&
            [[$flop findITerm D] getNet] ne [[$previous findITerm Q] getNet]} {
            fail "chain $chain: first stage [$previous getName] feeds [$flop getName], not its second stage"
        }
        dict set visited [$flop getName] $chain
        if {[clock_port [$flop findITerm CLK]] ne $clock} { incr foreign }
        incr length
        set previous $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$flop getName], whose Q is open"
            break
        }
    }
    if {$foreign} { fail "chain $chain holds $foreign flops not clocked by $clock" }
    if {$length > $chain_limit} { fail "chain $chain holds $length flops, over $chain_limit" }
    puts [format "      chain %d (%s): %d flops" $chain $clock $length]
}
set missed [expr {[llength $scan_flops] - [dict size $visited]}]
if {$missed} { fail "$missed of [llength $scan_flops] scan flops on no chain" }
if {$failures == $before} {
    pass "[llength $scan_flops] scan flops on chains 24 to 28, one clock each, none over $chain_limit"
}

if {$failures} {
    puts "check_floorplan_top: $failures violations"
    exit 1
}
puts "check_floorplan_top: clean"
