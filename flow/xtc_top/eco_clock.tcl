# ============================================================================
# eco_clock.tcl : tile clock branches balanced on extracted parasitics
# ============================================================================

# Sourced by eco.tcl with every corner's extracted parasitics read, after
# its snapshot of the routed netlist, so that the nets changed here are
# rerouted, and after remove_fillers and the incremental global route start,
# since the estimator set up here counts their edits as nets that it must
# update, which the next repair command refuses (EST-0104).
eco_mode func
set block [ord::get_db_block]

# Midpoint of the early and late rising arrival of core_clk at one corner,
# as sign-off takes it for the port budgets.
proc ::eco_clock_arrival {pin_name corner} {
    set pin [sta::find_pin $pin_name]
    get_property [get_pins $pin_name] arrival_max_rise
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ core_clk \\^ \\(clock prop" [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        utl::error FLW 980 "No core_clk arrival at $pin_name at the $corner corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# ============================================================================
# Tiles and their pin buffers
# ============================================================================
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xtc_tile"} { lappend tiles [$inst getName] }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 6} {
    utl::error FLW 981 "Expected 6 tiles, found [llength $tiles]"
}

set pin_buffers [dict create]
foreach tile $tiles {
    set driver [[[$block findInst $tile] findITerm core_clk] getNet]
    set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 982 "$tile/core_clk is not driven by a clock buffer"
    }
    dict set pin_buffers $tile [[$driver getInst] getName]
}

# ============================================================================
# Tile insertion delay
# ============================================================================
# The tile's own netlist and SPEF give the mean arrival of its registers
# behind the clock pin, measured by the project's clock skew check with the
# pin buffer's cell as the driver. The Liberty view gives only the earliest
# and latest register and was written with an ideal clock edge at the pin.
set check     [file join [pwd] scripts clock_skew.tcl]
set threads   [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set pin_cell  [[[$block findInst [dict get $pin_buffers [lindex $tiles 0]]] getMaster] getName]
set insertion [dict create]
foreach corner {slow fast} {
    set spef_name XTC_TILE_SPEF_$corner
    if {![info exists ::env(XTC_TILE_NETLIST)] || ![info exists ::env($spef_name)]} {
        utl::error FLW 983 "XTC_TILE_NETLIST and $spef_name must name the routed tile's netlist and SPEF"
    }
    set ::env(XTC_LEVEL)        tile
    set ::env(XTC_CORNER)       $corner
    set ::env(XTC_TILE_SPEF)    $::env($spef_name)
    set ::env(XTC_CLOCK_DRIVER) $pin_cell

    # The check exits 1 on the tile's own OUT skew, which does not stop the
    # measurement, so its line is looked for whatever the exit status.
    catch {exec sta -no_init -threads $threads -exit $check 2>@1} output
    if {![regexp {core_clk insertion\s+pin\s+\S+\s+mean\s+\S+\s+latest\s+\S+\s+insertion\s+([0-9.]+) ns} \
              $output -> delay]
        || [regexp {loaded drivers without parasitics [1-9]} $output]} {
        utl::error FLW 984 "No tile insertion delay at the $corner corner from $check:\n$output"
    }
    dict set insertion $corner $delay
}
utl::report [format "eco_clock: tile insertion delay %.3f ns slow, %.3f ns fast" \
    [dict get $insertion slow] [dict get $insertion fast]]

# ============================================================================
# Arrivals before the change
# ============================================================================
# Tile registers are read as the pin arrival plus the insertion delay. The
# top's registers are those of sign-off's mean, which leaves macros out.
proc ::eco_clock_report {title} {
    set rows {}
    foreach corner {slow fast} {
        set top [mean_clock_arrival core_clk $corner]
        set line [format "eco_clock: %-7s %-4s top registers %6.3f ns, tiles" $title $corner $top]
        foreach tile $::tiles {
            set mean [expr {[eco_clock_arrival $tile/core_clk $corner] + [dict get $::insertion $corner]}]
            append line [format " %+6.3f" [expr {$mean - $top}]]
            dict set rows $corner $tile $mean
        }
        dict set rows $corner top $top
        utl::report $line
    }
    return $rows
}
set before [eco_clock_report before]

# The chains' nets are estimated one by one, which crashes until the
# estimator has made one full estimate, and the chains leave it with nets
# to update. A full estimate is therefore made before and after the chains,
# each time with the extracted parasitics read again over it, and the
# chains' nets are then estimated on their own.
proc ::eco_clock_parasitics {} {
    estimate_parasitics -placement
    eco_parasitics
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match eco_clock_* [$inst getName]]} continue
        foreach pin {A X} {
            est::estimate_parasitic_net [sta::find_net [[[$inst findITerm $pin] getNet] getName]]
        }
    }
}
eco_clock_parasitics

# ============================================================================
# Delay chains
# ============================================================================
# A chain of delay buffers goes between a clock buffer and its loads, ending
# in a copy of that buffer so that the loads see the same edge. The chain's
# nets and the loads' net, whose driver changes, are estimated from their
# placement. Beside a tile pin all of them are a few microns long. Calling
# it again rebuilds the chain.
proc ::eco_clock_chain {buffer_name count} {
    set block  [ord::get_db_block]
    set buffer [$block findInst $buffer_name]
    set prefix eco_clock_$buffer_name

    # take down the old chain
    set output [$buffer findITerm X]
    set last   [$block findInst ${prefix}_end]
    if {$last ne "NULL"} {
        set loads [[[$last findITerm X] getNet] getName]
        foreach inst [$block getInsts] {
            if {[string match ${prefix}_* [$inst getName]]} { odb::dbInst_destroy $inst }
        }
        foreach net [$block getNets] {
            if {[string match ${prefix}_* [$net getName]]} { odb::dbNet_destroy $net }
        }
        $output connect [$block findNet $loads]
    }
    if {$count == 0} {
        est::estimate_parasitic_net [sta::find_net [[$output getNet] getName]]
        return
    }

    # The chain's first net takes the buffer's output, the end cell its loads.
    # Net names end in _net, since a Verilog netlist forbids a net with an
    # instance's name.
    set net   [$output getNet]
    set start [odb::dbNet_create $block ${prefix}_input_net]
    $start setSigType CLOCK
    $output disconnect
    $output connect $start

    lassign [$buffer getLocation] x y
    set row    [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
    set source $start
    set nets   [list $start $net]
    for {set stage 0} {$stage <= $count} {incr stage} {
        if {$stage < $count} {
            set master [[ord::get_db] findMaster sg13g2_buf_2]
            set name   ${prefix}_$stage
        } else {
            set master [$buffer getMaster]
            set name   ${prefix}_end
        }
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation $x [expr {$y + $row * (1 + $stage % 4)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $source
        if {$stage < $count} {
            set source [odb::dbNet_create $block ${name}_net]
            $source setSigType CLOCK
            [$cell findITerm X] connect $source
            lappend nets $source
        } else {
            [$cell findITerm X] connect $net
        }
    }
    foreach net $nets {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# ============================================================================
# Balance
# ============================================================================
# The target is the later of the top's register mean and the latest tile.
# Every earlier side gets a chain: a tile at its pin buffer, the top at the
# roots of its register trees. The slow corner sets the length, since the
# fast one follows at about four tenths of it.
set target [dict get $before slow top]
foreach tile $tiles {
    set target [expr {max($target, [dict get $before slow $tile])}]
}

set top_roots {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ni [dict values $pin_buffers] && ![string match u_tile*_clock_root $name]} {
        lappend top_roots $name
    }
}

# A database that went through this step before keeps its chains, which
# are counted so that a second pass lengthens or shortens them.
set stage_delay 0.12
set counts [dict create]
foreach side [concat $tiles top] {
    set buffer [expr {$side eq "top" ? [lindex $top_roots 0] : [dict get $pin_buffers $side]}]
    set stages [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] "^eco_clock_${buffer}_\\d+\$"]]
    dict set counts $side $stages
}
set now [dict get $before slow]

# A stage's delay is measured from the rounds once a side has two lengths.
# A length tried before is not tried again: the side then keeps the best
# length it has seen, since one stage can be longer than the error.
set history [dict create]
set slopes  [dict create]
foreach side [concat $tiles top] {
    dict set history $side [list [list [dict get $counts $side] [dict get $now $side]]]
    dict set slopes $side $stage_delay
}
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach side [concat $tiles top] {
        set count [dict get $counts $side]
        set error [expr {$target - [dict get $now $side]}]
        set new   [expr {max(0, $count + round($error / [dict get $slopes $side]))}]
        if {$new == $count} continue
        set tried [lmap entry [dict get $history $side] { lindex $entry 0 }]
        if {$new in $tried} {
            set best  $count
            set least [expr {abs($error)}]
            foreach entry [dict get $history $side] {
                lassign $entry length arrival
                if {abs($target - $arrival) < $least} {
                    set best  $length
                    set least [expr {abs($target - $arrival)}]
                }
            }
            if {$best == $count} continue
            set new $best
        }
        dict set counts $side $new
        set buffers [expr {$side eq "top" ? $top_roots : [list [dict get $pin_buffers $side]]}]
        foreach buffer $buffers {
            eco_clock_chain $buffer $new
        }
        incr changed
    }
    if {!$changed} break
    set now [dict get [eco_clock_report "round $round"] slow]
    foreach side [concat $tiles top] {
        set entries [dict get $history $side]
        set count   [dict get $counts $side]
        if {$count ni [lmap entry $entries { lindex $entry 0 }]} {
            lassign [lindex $entries end] length arrival
            dict set slopes $side [expr {max(0.05, abs(([dict get $now $side] - $arrival) / double($count - $length)))}]
            dict lappend history $side [list $count [dict get $now $side]]
        }
    }
}

# ============================================================================
# Result
# ============================================================================
eco_clock_parasitics
set after [eco_clock_report after]
utl::report "eco_clock: stages [join [lmap side [dict keys $counts] { string cat $side " " [dict get $counts $side] }] {, }]"

# Half a stage either side of the target is the finest step of the chains.
foreach side [concat $tiles top] {
    set error [expr {[dict get $after slow $side] - $target}]
    set tolerance [expr {[dict get $slopes $side] / 2.0 + 0.02}]
    if {abs($error) > $tolerance} {
        utl::error FLW 985 [format "%s registers %+.3f ns from the clock target after balancing" $side $error]
    }
}
