# ============================================================================
# post_cts.tcl : SRAM clock branch, fabric balance, SDC and repair
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ::mean_arrival {registers} {
    set sum 0.0
    foreach register $registers {
        set sum [expr {$sum + [arrival [$register findITerm CLK]]}]
    }
    return [expr {$sum / [llength $registers]}]
}

# ============================================================================
# SRAM clock branch
# ============================================================================
# The SRAMs need about 1 ns of input hold at slow, so each clock pin is moved
# up its own tree, through buffers only, to the last net that arrives early
# enough to put the pin about 0.6 ns ahead of its port registers. A buffer
# beside the pin, with its short wire, adds about 0.15 ns.
set sram_lead    0.60
set buffer_delay 0.15
set buffer_cell  sg13g2_buf_8

# The register behind an SRAM input, through buffers.
proc ::register_behind {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {[$master isSequential]} { return [$driver getInst] }
        if {![string match sg13g2_buf_* [$master getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Buffers left driving nothing after a pin has moved.
proc ::remove_dead_branch {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} return
        set buffer [$driver getInst]
        set input  [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

foreach sram [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set name      [$sram getName]
    set clock_pin [$sram findITerm A_CLK]

    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_pin} continue
        set register [register_behind [$iterm getNet]]
        if {$register ne "" && $register ni $registers} { lappend registers $register }
    }
    if {![llength $registers]} {
        utl::error FLW 930 "No port registers found for $name"
    }
    set mean   [mean_arrival $registers]
    set before [arrival $clock_pin]
    set target [expr {$mean - $sram_lead - $buffer_delay}]
    if {$before <= $mean - $sram_lead} {
        utl::report [format "%-28s clock %.3f ns, port registers %.3f ns: kept" $name $before $mean]
        continue
    }

    # candidate nets up the tree, through buffers, from the first that
    # arrives early enough
    set leaf [$clock_pin getNet]
    set candidates {}
    set net $leaf
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set input [[$driver getInst] findITerm A]
        if {[arrival $input] <= $target} { lappend candidates [$input getNet] }
        set net [$input getNet]
    }
    if {![llength $candidates]} {
        utl::warn FLW 931 "$name: no net of its tree arrives by [format %.3f $target] ns"
        continue
    }

    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "${name}_clock_buffer"]
    set branch [odb::dbNet_create $block "${name}_clock"]
    $branch setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm X] connect $branch
    $clock_pin connect $branch
    set box [$clock_pin getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 4 * [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED

    # The buffer's wire back to the tree varies, so each candidate is tried
    # until the SRAM clock is early by the aim, within 0.1 ns.
    foreach source $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        if {$mean - [arrival $clock_pin] >= $sram_lead - 0.1} break
    }
    remove_dead_branch $leaf
    estimate_parasitics -placement

    utl::report [format "%-28s clock %.3f ns, port registers %.3f ns: fed from %s, now %.3f ns" \
        $name $before $mean [$source getName] [arrival $clock_pin]]
}

# ============================================================================
# Fabric tree balance
# ============================================================================
# The fabric tree is small and arrives early. Buffers at its root bring its
# crossing registers to the mean arrival of the core ones, so paths between
# the clocks see no more skew than paths within one.
proc ::crossing_registers {clock other} {
    set registers {}
    foreach {from to pin_key} [list $clock $other startpoint $other $clock endpoint] {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin  [get_full_name [get_property $path $pin_key]]
            set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $pin ""]]
            if {$inst ne "NULL" && [[$inst getMaster] isSequential] && $inst ni $registers} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

set balance_cell sg13g2_buf_4
set core_side    [crossing_registers core_clk fabric_clk]
set fabric_side  [crossing_registers fabric_clk core_clk]
if {[llength $core_side] && [llength $fabric_side]} {
    set port [$block findBTerm fabric_clk]
    set root [$port getNet]
    set box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    for {set stage 0} {$stage < 40} {incr stage} {
        set skew [expr {[mean_arrival $core_side] - [mean_arrival $fabric_side]}]
        utl::report [format "fabric balance: core crossing registers %.3f ns after fabric ones" $skew]
        if {$skew < 0.08} break

        # one buffer between the fabric_clk port and the tree
        set buffer [odb::dbInst_create $block [$db findMaster $balance_cell] "fabric_clk_balance_$stage"]
        set tree   [odb::dbNet_create $block "fabric_clk_balance_$stage"]
        $tree setSigType CLOCK
        foreach iterm [$root getITerms] { $iterm disconnect; $iterm connect $tree }
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $tree
        $buffer setLocation [$box xMin] [expr {[$box yMin] - round((20.0 + 4.0 * $stage) * $dbu)}]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
    }
}

global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair against the built tree
# ============================================================================
# Port budgets count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(XTC_TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
