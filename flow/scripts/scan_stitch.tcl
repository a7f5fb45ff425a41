# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# Hook scripts run inside a procedure, so the procedures below take all
# they need as arguments.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 910 "Scan port $name is missing."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Port buffers sit between a port and the logic; follow them.
proc net_after_buffers {net} {
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        if {![$load isInputSignal] || ![is_buffer [$load getInst]]} break
        set net [[[$load getInst] findITerm X] getNet]
    }
    return $net
}

proc net_before_buffers {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of flops in bands of four cell rows, alternating direction.
proc serpentine {flops band downward} {
    set rows {}
    foreach flop $flops {
        lassign [centre $flop] x y
        dict lappend rows [expr {int($y / $band)}] [list $x $flop]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} { set keys [lreverse $keys] }
    set order {}
    set ascending 1
    foreach key $keys {
        set sorted [lsort -integer -index 0 [dict get $rows $key]]
        if {!$ascending} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend order [lindex $entry 1] }
        set ascending [expr {!$ascending}]
    }
    return $order
}

# The top's chains source this file for its procedures alone.
if {![info exists ::env(XTC_SCAN_CHAINS)]} {
    return
}

set block        [ord::get_db_block]
set chain_count  $::env(XTC_SCAN_CHAINS)
set chain_limit  $::env(XTC_SCAN_CHAIN_LIMIT)
set row_height   [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]

# scan flops
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend flops $inst
    }
}
set flop_total [llength $flops]
set chain_length [expr {($flop_total + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
    utl::error FLW 911 "$flop_total scan flops need chains of $chain_length, over the limit of $chain_limit."
}

# port buffer of the scan outputs
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set core        [$block getCoreArea]

# scan enable
set enable_net [net_after_buffers [port_net $block scan_en]]

# Chains take vertical stripes from west to east. Each runs down the west
# half of its stripe and back up the east half, so that it starts and ends
# near the scan pins on the north edge.
set by_x {}
foreach flop $flops { lappend by_x [list [lindex [centre $flop] 0] $flop] }
set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
set band [expr {round(4 * $row_height * [$block getDbUnitsPerMicron])}]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lrange $by_x [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half   [expr {[llength $stripe] / 2}]
    set order  [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                       [serpentine [lrange $stripe $half end] $band 0]]

    # scan input
    set previous [net_after_buffers [port_net $block "scan_in\[$chain\]"]]

    foreach flop $order {
        [$flop findITerm SCE] connect $enable_net
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
        }
        set previous [$q getNet]
        puts $chain_file "$chain [$flop getName]"
    }

    # The RTL ties scan outputs low; the chain end replaces the tie cell.
    set output_net [net_before_buffers [port_net $block "scan_out\[$chain\]"]]
    set tie [$output_net getFirstOutput]
    if {$tie ne "NULL"} {
        set tie_inst [$tie getInst]
        $tie disconnect
        odb::dbInst_destroy $tie_inst
    }
    foreach load [$output_net getITerms] {
        $load disconnect
        $load connect $previous
    }
    foreach port [$output_net getBTerms] {
        $port disconnect
    }
    odb::dbNet_destroy $output_net

    # The chain end drives logic too, so a port without a buffer gets one of
    # its own, as buffer_ports gives every other output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        set net    [odb::dbNet_create $block "scan_out_port_$chain"]
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
        $port connect $net
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $net
        set pin [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 10000))}] \
                            [expr {max([$core yMin], min([$pin yMin], [$core yMax] - 10000))}]
        $buffer setPlacementStatus PLACED
    }

    utl::info FLW 912 "Scan chain $chain: [llength $order] flops."
}
close $chain_file
