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

# A buffer on a port's own net, placed by its pin inside the core.
proc port_buffer {block bterm name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set core   [$block getCoreArea]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 10000))}] \
                        [expr {max([$core yMin], min([$pin yMin], [$core yMax] - 10000))}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# buffer_ports runs before the chains exist and passes over a scan_in port
# that nothing reads yet, so the chain's start gets its port buffer here.
proc scan_start_chain {block label} {
    set net [port_net $block "scan_in\[$label\]"]
    if {[llength [$net getITerms]]} {
        return [net_after_buffers $net]
    }
    set chain_net [odb::dbNet_create $block "scan_in_chain_$label"]
    set buffer    [port_buffer $block [$block findBTerm "scan_in\[$label\]"] "scan_in_buffer_$label"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $chain_net
    return $chain_net
}

# Stitches one chain in the order given, from the scan_in port of its label,
# and writes the order to the chain file. Returns the net of its last Q.
proc scan_stitch_chain {block label enable_net order chain_file} {
    set previous [scan_start_chain $block $label]
    foreach flop $order {
        [$flop findITerm SCE] connect $enable_net
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_chain${label}_[$flop getName]"]
        }
        set previous [$q getNet]
        puts $chain_file "$label [$flop getName]"
    }
    return $previous
}

# The RTL ties each scan output low. The port buffer that drives the port
# moves from the tie net to the chain's end, and a tie cell left without
# loads goes. A port that has no buffer gets one of its own, as buffer_ports
# gives every other output, since the chain's end drives logic too.
proc scan_end_chain {block label previous} {
    set bterm [$block findBTerm "scan_out\[$label\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 913 "Scan port scan_out\[$label\] is missing."
    }
    set load $bterm
    set net  [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
        set load [[$driver getInst] findITerm A]
        set net  [$load getNet]
    }
    $load disconnect
    if {$load eq $bterm} {
        set port_net [odb::dbNet_create $block "scan_out_port_$label"]
        set buffer   [port_buffer $block $bterm "scan_out_buffer_$label"]
        $bterm connect $port_net
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
    } else {
        $load connect $previous
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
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

    set previous [scan_stitch_chain $block $chain $enable_net $order $chain_file]
    scan_end_chain $block $chain $previous

    utl::info FLW 912 "Scan chain $chain: [llength $order] flops."
}
close $chain_file
