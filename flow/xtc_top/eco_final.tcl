# ============================================================================
# eco_final.tcl : last ECO round on the routed top (eco3, on eco2)
# ============================================================================
# A small round that adds no logic and no repair buffers. It
#  1. moves the clock pin of each port register that stands more than
#     0.4 ns from its clock's mean arrival onto the nearby net of the same
#     clock whose arrival is nearest the mean (port skew, limit 0.5 ns);
#  2. moves the clock pin of each register that launches a path still
#     missing setup onto an earlier net of its own branch or a nearby
#     earlier leaf (early launch), and then that of each register that ends
#     one onto a nearby later leaf (late capture), each move kept only when
#     the register's other paths keep their setup and hold, its clock pin
#     its slew, and the design its worst and total slack;
#  3. repairs the antenna nets of the routed wires with diodes;
#  4. routes again every net that changed and the nets of the source's
#     router markers.
# Every change is timed on the extracted parasitics of the source, with the
# nets that changed estimated from their placement.

utl::set_metrics_stage "eco__{}"
set source_results $::env(XTC_ECO_SOURCE)
set results        $::env(RESULTS_DIR)
set reports        $::env(REPORTS_DIR)
set started        [clock seconds]

proc ::eco_elapsed {step} {
    utl::report [format "eco: %-24s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# ============================================================================
# Database, corners, parasitics and modes (as eco.tcl)
# ============================================================================
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $source_results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc ::eco_parasitics {} {
    foreach corner {slow typ fast} {
        read_spef -corner $corner $::results/6_eco_$corner.spef
    }
}
proc ::eco_mode {mode} {
    set ::clock_tree_built 1
    source constraints/xtc_top_$mode.sdc
    set_operating_conditions -analysis_type on_chip_variation
    set ::eco_current_mode $mode
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
# The estimator is set up once, for est::estimate_parasitic_net on the
# nets that change; the extracted parasitics are then read over it.
estimate_parasitics -placement
eco_parasitics
eco_mode func
eco_parasitics

proc ::eco_report {title} {
    utl::report "eco: $title"
    foreach mode {func shift} {
        eco_mode $mode
        foreach corner {slow typ fast} {
            set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
            set hold  [sta::worst_slack_scene [sta::find_scene $corner] min]
            utl::report [format "eco: %-6s %-5s setup %8.3f ns  hold %8.3f ns" $mode $corner \
                             [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
        }
    }
    eco_mode func
}
eco_report "before"
eco_elapsed "load"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set before_master {}
array set before_place  {}
foreach inst [$block getInsts] {
    set before_master([$inst getName]) [[$inst getMaster] getName]
    set before_place([$inst getName])  [list {*}[$inst getLocation] [$inst getOrient]]
}
array set before_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set before_pins([$net getName]) [net_pins $net]
}

remove_fillers
source $::env(XTC_TOP_FLOW)/plan.tcl
set pin_foot    [expr {round(($plan::tile_top - 0.80) * $dbu)}]
set grid_origin [list 0 [expr {$pin_foot % [$block getGCellTileSize]}]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(XTC_TOP_FLOW)/route_layers.tcl
global_route -start_incremental -grid_origin $grid_origin

# ============================================================================
# Clock arrivals
# ============================================================================
# Midpoint of the early and late rising arrival of a clock at a pin at one
# corner, as sign-off takes it for the port budgets and the port skew.
proc ::eco_arrival {pin_name clock corner} {
    set pin [sta::find_pin $pin_name]
    get_property [get_pins $pin_name] arrival_max_rise
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The one clock of a register clock pin, or "".
proc ::eco_pin_clock {pin_name} {
    foreach clock {core_clk fabric_clk} {
        if {[eco_arrival $pin_name $clock slow] ne ""} { return $clock }
    }
    return ""
}

proc ::eco_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# Register clock pins on a net (the flops' and clock gates' CLK)
proc ::eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [eco_clock_iterm [$iterm getInst]] ne ""} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The clock net above a net through buffers only: a clock gate's output, or
# the port's net. Two nets with one root carry the same clock.
proc ::eco_clock_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$net getName] }
        set up [[$inst findITerm A] getNet]
        if {$up eq "NULL"} { return [$net getName] }
        set net $up
    }
    return [$net getName]
}

# The clock pin of a register, as an odb terminal, or "".
# Flip-flops only: a clock gate's CLK is a clock pin too, but moving it
# moves its whole gated branch.
proc ::eco_clock_iterm {inst} {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { return "" }
    set iterm [$inst findITerm CLK]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# Worst setup at slow, the sum of negative setup slack over the endpoints,
# and worst hold at any corner, over the whole design, in the present mode.
# A clock pin move may make none of them worse: a register taken off a leaf
# makes the leaf lighter and its other registers' clock earlier.
proc ::eco_global {} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
    set total 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    set hold 1e3
    foreach corner {slow typ fast} {
        set hold [expr {min($hold, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e9)}]
    }
    return [list $setup $hold $total]
}
proc ::eco_global_kept {before} {
    lassign $before setup hold total
    lassign [eco_global] now_setup now_hold now_total
    return [expr {$now_setup >= min($setup, 0.0) - 0.001 && $now_hold >= min($hold, 0.045)
                  && $now_total >= $total - 0.001}]
}

# Distance from a cell to the nearest cell on a net
proc ::eco_net_distance {net inst} {
    set least 1e9
    foreach iterm [$net getITerms] {
        set least [expr {min($least, [eco_distance [$iterm getInst] $inst])}]
    }
    return $least
}

# Clock slew at a pin at typical, where sign-off's limit is 150 ps
proc ::eco_clock_slew {pin_name} {
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 [get_pins $pin_name]
    set line [sta::redirect_string_end]
    set slew 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [string range $line [string first " ^ " $line] end]] {
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}

# Moves a register's clock pin to another net and estimates both nets.
proc ::eco_move_clock {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    est::estimate_parasitic_net [sta::find_net [$old getName]]
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    return $old
}

# Worst slack in the present mode, over every corner, at a set of pins
proc ::eco_worst {pins side} {
    set worst 1e3
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "INF" && $slack ne ""} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc ::eco_register_pins {inst_name} {
    set inst [get_cells $inst_name]
    set inputs  [get_pins -quiet -of_objects $inst -filter "direction == input && !is_clock"]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    return [list $inputs $outputs]
}

# ============================================================================
# 1. Port registers
# ============================================================================
# Sign-off holds the registers on port paths within 0.5 ns of their
# clock's mean arrival (with macros) at every corner. The first ECO round's
# leaf split put the fabric reset synchroniser's first stage 0.616 ns late.
# The port registers are found from the ports through buffers, inverters
# and delay cells.
eco_mode func
proc ::eco_passes {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set front [list $net]
        for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
            set next {}
            foreach n $front {
                foreach iterm [$n getITerms] {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {[eco_clock_iterm $inst] ne ""} {
                        lappend port_registers [$inst getName]
                    } elseif {[eco_passes $inst]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    }
                }
            }
            set front $next
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 12} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} break
            if {[eco_clock_iterm $inst] ne ""} {
                lappend port_registers [$inst getName]
                break
            }
            if {![eco_passes $inst]} break
            set net ""
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} { set net [$in getNet] }
            }
            if {$net eq ""} break
        }
    }
}
set port_registers [lsort -unique $port_registers]
utl::report "eco: [llength $port_registers] registers on port paths"

set means [dict create]
foreach clock {core_clk fabric_clk} {
    foreach corner {slow typ fast} {
        dict set means $clock $corner [expr {[mean_clock_arrival $clock $corner]}]
    }
}

# Clock leaves: nets that drive flip-flop clock pins, with fewer than eight
# pins in all, so that one more load keeps the fanout limit of 8.
set clock_leaves {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] >= 8} continue
    if {[llength [eco_sinks $net]]} { lappend clock_leaves $net }
}
utl::report "eco: [llength $clock_leaves] clock leaves with room for a load"

set moved_ports 0
set moves {}
foreach name $port_registers {
    set inst  [$block findInst $name]
    set clock_iterm [eco_clock_iterm $inst]
    if {$clock_iterm eq ""} continue
    set pin_name "$name/[[$clock_iterm getMTerm] getName]"
    set clock [eco_pin_clock $pin_name]
    if {$clock eq ""} continue
    set off 0.0
    foreach corner {slow fast} {
        set off [expr {max($off, abs([eco_arrival $pin_name $clock $corner] - [dict get $means $clock $corner]))}]
    }
    if {$off <= 0.40} continue

    # Candidates: nets of the same clock (the same root through buffers)
    # that drive flip-flop clock pins within 150 um, with fewer than eight
    # loads, and the nets up the register's own branch with a cell within 100 um. A
    # net's arrival is read at a flip-flop on it, or at the buffer below it.
    set home [$clock_iterm getNet]
    set root [eco_clock_root $home]
    set candidates {}
    foreach net $clock_leaves {
        if {$net eq $home} continue
        set sinks [eco_sinks $net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [eco_distance [$driver getInst] $inst] > 150.0} continue
        if {[eco_clock_root $net] ne $root} continue
        set probe [lindex $sinks 0]
        if {$probe eq ""} continue
        lappend candidates [list $net "[[$probe getInst] getName]/CLK"]
    }
    set net $home
    for {set level 0} {$level < 5} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
        set up [[$buffer findITerm A] getNet]
        if {$up eq "NULL" || [$up getBTerms] ne "" || [llength [$up getITerms]] >= 8} break
        if {[$up getFirstOutput] eq "NULL" || [eco_net_distance $up $inst] > 100.0} break
        lappend candidates [list $up "[$buffer getName]/A"]
        set net $up
    }
    set best ""
    set best_off $off
    foreach candidate $candidates {
        lassign $candidate net probe_name
        if {[eco_arrival $probe_name $clock slow] eq ""} continue
        set worst 0.0
        foreach corner {slow fast} {
            set worst [expr {max($worst, abs([eco_arrival $probe_name $clock $corner] - [dict get $means $clock $corner]))}]
        }
        if {$worst < $best_off} {
            set best $net
            set best_off $worst
        }
    }
    if {$best eq ""} {
        utl::warn FLW 930 [format "eco: port register %s stands %.3f ns from the mean; no nearer net found" $name $off]
        continue
    }
    set global [eco_global]
    set old [eco_move_clock $clock_iterm $best]
    set now 0.0
    foreach corner {slow fast} {
        set now [expr {max($now, abs([eco_arrival $pin_name $clock $corner] - [dict get $means $clock $corner]))}]
    }
    lassign [eco_register_pins $name] inputs outputs
    set hold [eco_worst [concat $inputs $outputs] min]
    set setup [eco_worst [concat $inputs $outputs] max]
    set slew [eco_clock_slew $pin_name]
    if {$now >= $off || $hold < 0.05 || $setup < 0.05 || $slew > 0.13 || ![eco_global_kept $global]} {
        eco_move_clock $clock_iterm $old
        utl::report [format "eco: port register %s kept on %s (%.3f ns on %s, hold %.3f, setup %.3f, slew %.3f ns)" \
                         $name [$old getName] $now [$best getName] $hold $setup $slew]
        continue
    }
    incr moved_ports
    lappend moves [list $name $clock_iterm $old]
    utl::report [format "eco: port register %s from %s to %s, %.3f to %.3f ns from the mean, hold %.3f, setup %.3f ns" \
                     $name [$old getName] [$best getName] $off $now $hold $setup]
}
eco_elapsed "port registers"

# ============================================================================
# 2. Early launch
# ============================================================================
# On top_route_5 eco2 the set loader's step register at the die's centre
# (clock arrival 4.357 ns at slow) launches the path to the address
# registers of gain SRAM 5 (3.925 ns), whose late capture the second round
# already used. A register that launches a path under 0.05 ns of setup is
# moved to an earlier clock: onto the input net of its leaf buffer, or of
# a buffer further up its own branch, while that net has a cell within
# 200 um of it and fewer than eight pins, or onto a leaf of the same root
# with a cell within 150 um that arrives earlier. Of the moves that keep
# 0.1 ns of setup on the paths into the register, 0.05 ns of hold on those
# from it, its clock slew under 130 ps at typical (sign-off's limit is
# 150 ps) and the design's worst and total slack, the least earlier that
# brings its own paths to 0.1 ns is taken, else the one that helps most. A
# net whose slew at the moved pin would pass 130 ps may take the next size
# of its buffer (the net keeps its parasitics; the buffer is legalized and
# its nets routed again).
# Both modes are checked once every move is made.
# One trial move of a clock pin, undone again: the slacks at the register,
# its clock slew, and whether the design keeps its worst and total slack.
proc ::eco_try_move {clock_iterm net inputs outputs pin_name global} {
    set previous [eco_move_clock $clock_iterm $net]
    set trial [dict create setup [eco_worst $inputs max] out [eco_worst $outputs max] \
                   hold [eco_worst $outputs min] slew [eco_clock_slew $pin_name] \
                   kept [eco_global_kept $global]]
    eco_move_clock $clock_iterm $previous
    return $trial
}

# The next size of a net's buffer driver; returns the old master, or "".
# The net keeps its parasitics: only the driver's pin capacitance changes.
proc ::eco_upsize {net} {
    set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![dict exists $larger $master]} { return "" }
    replace_cell [$driver getName] [dict get $larger $master]
    return $master
}
proc ::eco_downsize {net master} {
    replace_cell [[[$net getFirstOutput] getInst] getName] $master
}

proc ::eco_failing_starts {} {
    set starts {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 4 \
                      -slack_max 0.05 -sort_by_slack] {
        set start [get_property $path startpoint]
        if {[string first / [get_full_name $start]] < 0} continue
        set inst [sta::sta_to_db_inst [$start instance]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        dict set starts [$inst getName] 1
    }
    return [dict keys $starts]
}
eco_mode func
set starts [eco_failing_starts]
eco_mode shift
foreach name [eco_failing_starts] {
    if {$name ni $starts} { lappend starts $name }
}
eco_mode func
utl::report "eco: [llength $starts] registers launch paths under 0.05 ns of setup: [join [lrange $starts 0 19] {, }]"

set moved_starts 0
foreach name $starts {
    if {$name in $port_registers} continue
    set inst        [$block findInst $name]
    set clock_iterm [eco_clock_iterm $inst]
    if {$clock_iterm eq ""} continue
    set pin_name "$name/CLK"
    set clock    [eco_pin_clock $pin_name]
    if {$clock eq ""} continue
    lassign [eco_register_pins $name] inputs outputs
    set home   [$clock_iterm getNet]
    set root   [eco_clock_root $home]
    set now    [eco_arrival $pin_name $clock slow]
    set before [eco_worst $outputs max]
    set room   [eco_worst $inputs max]

    # the nets up the register's own branch, read at the buffer below each
    set candidates {}
    set net $home
    for {set level 1} {$level <= 4} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
        set up [[$buffer findITerm A] getNet]
        if {$up eq "NULL" || [$up getBTerms] ne "" || [llength [$up getITerms]] >= 8} break
        if {[$up getFirstOutput] eq "NULL" || [eco_net_distance $up $inst] > 200.0} break
        set arrival [eco_arrival "[$buffer getName]/A" $clock slow]
        if {$arrival ne ""} { lappend candidates [list [expr {$now - $arrival}] $up "up $level"] }
        set net $up
    }
    # leaves of the same root with a cell within 150 um that arrive earlier
    foreach net $clock_leaves {
        if {$net eq $home || [eco_net_distance $net $inst] > 150.0} continue
        if {[eco_clock_root $net] ne $root} continue
        set probe [lindex [eco_sinks $net] 0]
        if {$probe eq ""} continue
        set arrival [eco_arrival "[[$probe getInst] getName]/CLK" $clock slow]
        if {$arrival ne "" && $arrival < $now} { lappend candidates [list [expr {$now - $arrival}] $net leaf] }
    }

    # the least earlier that brings the paths out to 0.1 ns, else the best;
    # a net whose slew is over the limit may take a larger driver
    set best ""
    set best_out $before
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate gain net kind
        if {$gain > $room - 0.1} continue
        set global [eco_global]
        set trial  [eco_try_move $clock_iterm $net $inputs $outputs $pin_name $global]
        set upsized ""
        if {[dict get $trial slew] > 0.13 && [dict get $trial setup] >= 0.1 && [dict get $trial hold] >= 0.05} {
            set upsized [eco_upsize $net]
            if {$upsized ne ""} {
                set trial [eco_try_move $clock_iterm $net $inputs $outputs $pin_name $global]
                eco_downsize $net $upsized
            }
        }
        dict with trial {
            if {$setup < 0.1 || $hold < 0.05 || $slew > 0.13 || !$kept} {
                utl::report [format "eco: %s not onto %s (%s, %.3f ns earlier%s): setup in %.3f, hold out %.3f, slew %.3f ns%s" \
                                 $name [$net getName] $kind $gain [expr {$upsized ne "" ? ", driver larger" : ""}] \
                                 $setup $hold $slew [expr {$kept ? "" : ", design worse"}]]
                continue
            }
            if {$out > $best_out} {
                set best [list $gain $net $kind $upsized]
                set best_out $out
            }
        }
        if {$best_out >= 0.1} break
    }
    if {$best ne ""} {
        lassign $best gain net kind upsized
        if {$upsized ne ""} {
            set from [[[[$net getFirstOutput] getInst] getMaster] getName]
            eco_upsize $net
            set kind "$kind, driver $from to [[[[$net getFirstOutput] getInst] getMaster] getName]"
        }
        eco_move_clock $clock_iterm $net
        incr moved_starts
        lappend moves [list $name $clock_iterm $home]
        utl::report [format "eco: %s from %s to %s (%s), %.3f ns earlier: setup out %.3f to %.3f ns" \
                         $name [$home getName] [$net getName] $kind $gain $before [eco_worst $outputs max]]
    } else {
        utl::report [format "eco: %s kept: %d nets tried, setup out %.3f ns" $name [llength $candidates] $before]
    }
}
eco_elapsed "early launch"

# ============================================================================
# 2b. Late capture
# ============================================================================
# A register that still ends a path under 0.05 ns of setup moves onto a
# clock leaf of the same root with a cell within 100 um that arrives later:
# the least later that brings its paths in to 0.05 ns, else the one that
# helps most, while the paths from it keep 0.1 ns of setup, those into it
# 0.05 ns of hold, its clock slew 130 ps and the design its worst and total
# slack. Two passes, since one move changes the load of two leaves.
proc ::eco_failing_ends {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 0.05 -sort_by_slack] {
        set end [get_property $path endpoint]
        if {[string first / [get_full_name $end]] < 0} continue
        set inst [sta::sta_to_db_inst [$end instance]]
        if {$inst eq "NULL" || [eco_clock_iterm $inst] eq ""} continue
        dict set ends [$inst getName] 1
    }
    return [dict keys $ends]
}
eco_mode func
set moved_ends 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set ends [eco_failing_ends]
    utl::report "eco: pass $pass, [llength $ends] registers end paths under 0.05 ns of setup: [join [lrange $ends 0 19] {, }]"
    foreach name $ends {
        if {$name in $port_registers} continue
        set inst        [$block findInst $name]
        set clock_iterm [eco_clock_iterm $inst]
        set pin_name    "$name/CLK"
        set clock       [eco_pin_clock $pin_name]
        if {$clock eq ""} continue
        set home [$clock_iterm getNet]
        set root [eco_clock_root $home]
        set now  [eco_arrival $pin_name $clock slow]
        lassign [eco_register_pins $name] inputs outputs
        set spare [eco_worst $outputs max]
        set before [eco_worst $inputs max]
        set candidates {}
        foreach net $clock_leaves {
            if {$net eq $home || [eco_net_distance $net $inst] > 100.0} continue
            if {[eco_clock_root $net] ne $root} continue
            set probe [lindex [eco_sinks $net] 0]
            if {$probe eq ""} continue
            set arrival [eco_arrival "[[$probe getInst] getName]/CLK" $clock slow]
            if {$arrival eq "" || $arrival <= $now || $arrival - $now > $spare - 0.1} continue
            lappend candidates [list [expr {$arrival - $now}] $net]
        }
        # the least later that brings the paths in to 0.05 ns, else the best
        set best ""
        set best_setup $before
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate later net
            set global   [eco_global]
            set previous [eco_move_clock $clock_iterm $net]
            set setup [eco_worst $inputs max]
            set out   [eco_worst $outputs max]
            set hold  [eco_worst $inputs min]
            set slew  [eco_clock_slew $pin_name]
            set kept  [eco_global_kept $global]
            eco_move_clock $clock_iterm $previous
            if {$out < 0.1 || $hold < 0.05 || $slew > 0.13 || !$kept} {
                utl::report [format "eco: %s not onto %s (%.3f ns later): setup in %.3f, out %.3f, hold in %.3f, slew %.3f ns%s" \
                                 $name [$net getName] $later $setup $out $hold $slew [expr {$kept ? "" : ", design worse"}]]
                continue
            }
            if {$setup > $best_setup} {
                set best [list $later $net $setup $out]
                set best_setup $setup
            }
            if {$setup >= 0.05} break
        }
        if {$best ne ""} {
            lassign $best later net setup out
            eco_move_clock $clock_iterm $net
            incr moved_ends
            lappend moves [list $name $clock_iterm $home]
            utl::report [format "eco: %s from %s to %s, %.3f ns later: setup in %.3f to %.3f ns, out %.3f ns" \
                             $name [$home getName] [$net getName] $later $before [eco_worst $inputs max] $out]
        } else {
            utl::report [format "eco: %s kept: %d later leaves tried, setup in %.3f ns, out %.3f ns" \
                             $name [llength $candidates] $before $spare]
        }
    }
}
eco_elapsed "late capture"

# The moves were judged in func; each is held in shift as well, or undone.
eco_mode shift
foreach move $moves {
    lassign $move name clock_iterm home
    lassign [eco_register_pins $name] inputs outputs
    set setup [eco_worst $inputs max]
    set hold  [eco_worst $outputs min]
    if {$setup < 0.05 || $hold < 0.05 || [lindex [eco_global] 1] < 0.045} {
        eco_move_clock $clock_iterm $home
        utl::report [format "eco: %s back on %s: in shift setup in %.3f, hold out %.3f ns" \
                         $name [$home getName] $setup $hold]
    }
}
eco_mode func
eco_report "after the clock pin moves"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
                  -slack_max 0.05 -sort_by_slack] {
    utl::report [format "eco: %8.3f ns  %s -> %s" [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
eco_elapsed "clock pins"

# ============================================================================
# 3. Antennas on the routed wires, and legalization of the diodes
# ============================================================================
set violations [check_antennas]
utl::report "eco: $violations nets over the antenna ratio before the route"
if {$violations} {
    repair_antennas
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
        && $before_place($name) eq [list {*}[$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_elapsed "antenna repair"

# ============================================================================
# 4. Routing
# ============================================================================
# The nets of the source's router markers are routed again. On top_route_5
# eco3 the nets with a pin within 8 um of a marker were routed again as
# well (16 nets besides the 9 of the markers): the router then stood at 66
# markers after five rounds, against 17 at the end of eco2, all at the
# north-west corner of capture SRAM 0, so only the marker nets are rerouted.
# A try that cleared three rows of logic above that SRAM's top edge, 40 um
# either side of the markers (66 cells moved north, 157 nets rerouted),
# stood at 132 markers after 15 rounds, all at the same corner, and was
# stopped.
set marker_nets {}
set handle [open $::env(XTC_ECO_DRC)]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
            dict set marker_nets $name 1
        }
    }
}
close $handle
utl::report "eco: [dict size $marker_nets] nets in the source's router markers"

# Every short that the router left at capture SRAM 0 on eco2 and on the
# first runs of this round had the same form: a Via4 from a Metal5 track
# 3 um inside the SRAM's top edge, and Metal4 from there across the edge to
# a cell above it, on one of the SRAM's Metal4 power pins. A try that also
# blocked Metal4 and Via4 in the top 4 um of that SRAM, 40 um either side
# of the markers, stood at 66 markers after six rounds, the router now
# crossing the blockage itself, and was stopped.

global_route -start_incremental -grid_origin $grid_origin
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set dirty [expr {![info exists before_pins([$net getName])] || $before_pins([$net getName]) ne [net_pins $net]
                     || [dict exists $marker_nets [$net getName]]}]
    foreach iterm [$net getITerms] {
        if {$dirty} break
        set inst  [$iterm getInst]
        set dirty [expr {![info exists before_master([$inst getName])]
                         || $before_master([$inst getName]) ne [[$inst getMaster] getName]
                         || $before_place([$inst getName]) ne [list {*}[$inst getLocation] [$inst getOrient]]}]
    }
    if {!$dirty} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
utl::report "eco: $rerouted nets to reroute"
global_route -end_incremental -grid_origin $grid_origin
eco_elapsed "global route"

set route_arguments [list -droute_end_iter 24 -drc_report_iter_step 4 \
                         -output_drc $reports/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
eco_elapsed "detailed route"

# Antennas of the rerouted nets: one more repair and route when any is left.
set violations [check_antennas]
utl::report "eco: $violations nets over the antenna ratio after the route"
if {$violations} {
    set routed_cells [dict create]
    foreach inst [$block getInsts] { dict set routed_cells [$inst getName] 1 }
    repair_antennas
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $routed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_route -droute_end_iter 8 -drc_report_iter_step 4 -output_drc $reports/6_eco_drc.rpt -verbose 1
    eco_elapsed "antenna route"
}
check_antennas -report_file $reports/6_eco_antenna.rpt

# ============================================================================
# Fill and results
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
file copy -force $source_results/6_final.sdc $results/6_1_fill.sdc
file copy -force $source_results/6_final.sdc $results/6_final.sdc
eco_elapsed "written"
