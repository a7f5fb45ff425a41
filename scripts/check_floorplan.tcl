# ============================================================================
# check_floorplan.tcl : tile floorplan and scan targets on a placed database
# ============================================================================
#
# openroad -no_init -exit scripts/check_floorplan.tcl, from the project root,
# with XTC_ODB (the placed tile) and XTC_CONFIG (its flow settings) in the
# environment. Exits 1 on any violation and when it cannot run.

set target_utilization     52.0
set utilization_tolerance  2.0
set pin_reach_um           410.0
set clock_reach_um         1.0
set port_register_rows     3
set top_signal_layer       Metal4
set supply_pin_layer       Metal5
set chain_count            4
set chain_limit            1000
set clock_gates            40

set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Buffers and delay cells pass a chain or an enable on unchanged.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The scan inputs (SCD) and scan output ports that a net reaches through
# repeaters, as {insts ports}.
proc scan_hop {net} {
    set frontier [list $net]
    set next {}
    set outputs {}
    while {[llength $frontier]} {
        set current  [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next $inst
            } elseif {[is_repeater $inst]} {
                lappend frontier [repeater_output $inst]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} { lappend outputs [$bterm getName] }
        }
    }
    return [list $next $outputs]
}

proc setting {text name} {
    if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} { return $value }
    return ""
}

# The top's check sources this file for its procedures alone.
if {[info exists ::check_floorplan_procedures_only]} {
    return
}

if {[catch {
    read_db $::env(XTC_ODB)
    set block  [ord::get_db_block]
    set tech   [[ord::get_db] getTech]
    set die    [$block getDieArea]
    set core   [$block getCoreArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
    set die_area [expr {[$die dx] * double([$die dy])}]
    set utilization [expr {100.0 * $cell_area / $die_area}]
    set message [format "utilization %.1f%% (%.0f um2 of cells in %.1f x %.1f um), target %.1f +- %.1f" \
        $utilization [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}] \
        [microns $block [$die dx]] [microns $block [$die dy]] $target_utilization $utilization_tolerance]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} { fail $message } else { pass $message }

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    set pin_faults 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            fail "pin $name is not placed"
            incr pin_faults
            continue
        }
        set box   [[lindex $pins 0] getBBox]
        set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
        set x     [expr {([$box xMin] + [$box xMax]) / 2}]
        set reach [microns $block [expr {abs($x - $centre)}]]
        if {[$layer getRoutingLevel] > $top_level} {
            fail "pin $name on [$layer getName], above $top_signal_layer"
            incr pin_faults
        }
        if {[string match dac_data* $name]} {
            set edge_ok [expr {[$box yMin] == [$die yMin]}]
            set side south
        } else {
            set edge_ok [expr {[$box yMax] == [$die yMax]}]
            set side north
        }
        if {!$edge_ok} {
            fail "pin $name is not on the $side edge"
            incr pin_faults
        } elseif {$reach > $pin_reach_um} {
            fail [format "pin %s is %.1f um from the centre, over %.0f" $name $reach $pin_reach_um]
            incr pin_faults
        } elseif {$name eq "core_clk" && $reach > $clock_reach_um} {
            fail [format "clock pin is %.2f um from the centre" $reach]
            incr pin_faults
        }
    }
    if {!$pin_faults} { pass "pins: dac_data south, all others north within $pin_reach_um um of the centre, clock at the centre" }

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------
    set outside_core 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            incr outside_core
        }
    }
    if {$outside_core} { fail "$outside_core cells in the margin outside the core" } else { pass "no cell in the core margin" }

    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set inside 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
                [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} { incr inside }
        }
        if {$inside} { fail "$inside cells inside a placement blockage" }
    }

    # Exclusive fences hold only their own group, and the group stays inside.
    set fences {}
    set fence_faults 0
    set members [dict create]
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        set box [lindex [$region getBoundaries] 0]
        lappend fences [list $region $box]
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                dict set members [$inst getName] [$region getName]
                set cell [$inst getBBox]
                if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
                    [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                    fail "[$inst getName] lies outside its fence [$region getName]"
                    incr fence_faults
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        foreach fence $fences {
            lassign $fence region box
            if {[dict exists $members [$inst getName]] &&
                [dict get $members [$inst getName]] eq [$region getName]} continue
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
                [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                fail "[$inst getName] intrudes into fence [$region getName]"
                incr fence_faults
            }
        }
    }

    if {![llength $fences]} {
        fail "no port register fence"
    } elseif {!$fence_faults} {
        pass "[llength $fences] fences hold their own registers and nothing else"
    }

    # Port registers sit next to their pins: OUT at the south edge, capture
    # at the north edge.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set band [expr {$port_register_rows * $row_height}]
    foreach {pattern side} {dac_data* south cap_data* north} {
        set count 0
        set far   0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            set net [$bterm getNet]
            set driver [$net getFirstOutput]
            while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
                fail "[$bterm getName] is not driven by a register"
                continue
            }
            incr count
            set box [[$driver getInst] getBBox]
            if {$side eq "south" && [$box yMax] > [$core yMin] + $band} { incr far }
            if {$side eq "north" && [$box yMin] < [$core yMax] - $band} { incr far }
        }
        if {$far} {
            fail "$far of $count registers of $pattern are more than $port_register_rows rows from the $side edge"
        } else {
            pass "$count registers of $pattern within $port_register_rows rows of the $side edge"
        }
    }

    # Nothing of the tile above its supply pin layer.
    set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
    set high_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { incr high_shapes }
            }
        }
    }
    if {$high_shapes} { fail "$high_shapes supply shapes above $supply_pin_layer" } else { pass "no shape above $supply_pin_layer" }

    # ------------------------------------------------------------------------
    # Routing layers in the settings
    # ------------------------------------------------------------------------
    set config_file [open $::env(XTC_CONFIG)]
    set config [read $config_file]
    close $config_file
    set top_setting [setting $config MAX_ROUTING_LAYER]
    if {$top_setting eq "" || [$tech findLayer $top_setting] eq "NULL"} {
        fail "MAX_ROUTING_LAYER is not set to a layer"
    } elseif {[[$tech findLayer $top_setting] getRoutingLevel] > $top_level} {
        fail "MAX_ROUTING_LAYER is $top_setting, above $top_signal_layer"
    } else {
        pass "MAX_ROUTING_LAYER $top_setting"
    }
    set fastroute [setting $config FASTROUTE_TCL]
    regsub {\$\(XTC_FLOW\)} $fastroute [file dirname $::env(XTC_CONFIG)] fastroute
    set fastroute_file [open $fastroute]
    set fastroute_text [read $fastroute_file]
    close $fastroute_file
    set routed 0
    foreach {-> kind low high} [regexp -all -inline {\-(signal|clock)\s+(\w+)-(\w+)} $fastroute_text] {
        incr routed
        if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
            fail "$kind routing reaches $high in [file tail $fastroute]"
        } else {
            pass "$kind routing $low to $high"
        }
    }
    if {!$routed} { fail "no routing layer range in [file tail $fastroute]" }

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend scan_flops $inst }
    }
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_df} [$master getName]]} {
            incr plain_flops
        }
    }
    if {$plain_flops} { fail "$plain_flops flops without scan" }

    set visited [dict create]
    set chains 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set net    [$port getNet]
        set length 0
        set ended  0
        while {1} {
            # the one scan input or scan output behind repeaters
            lassign [scan_hop $net] next outputs
            if {[llength $outputs]} {
                if {$outputs ne [list "scan_out\[$chain\]"]} {
                    fail "chain $chain ends at $outputs"
                }
                set ended 1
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
            dict set visited [$flop getName] $chain
            incr length
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [$flop getName], whose Q is open"
                break
            }
        }
        if {$ended} {
            incr chains
            if {$length > $chain_limit} {
                fail "chain $chain holds $length flops, over $chain_limit"
            } else {
                pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flops"
            }
        }
    }
    if {$chains != $chain_count} { fail "$chains of $chain_count chains complete" }
    set missed [expr {[llength $scan_flops] - [dict size $visited]}]
    if {$missed} { fail "$missed of [llength $scan_flops] scan flops on no chain" } else { pass "every one of [llength $scan_flops] scan flops is on a chain" }

    # Clock gates: 36 on the taps, 3 on the set registers, 1 on capture. The
    # kit's gate is a dont-use cell, so a lost instance would not come back.
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr gates }
    }
    if {$gates != $clock_gates} {
        fail "$gates clock gates, $clock_gates expected"
    } else {
        pass "$gates clock gates kept"
    }

    # Scan enables of flops and clock gates come from the scan_en port.
    set enable_faults 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SCE]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { set net NULL; break }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
            incr enable_faults
            if {$enable_faults <= 5} { fail "[$inst getName]/SCE is not driven from scan_en" }
        }
    }
    if {!$enable_faults} { pass "every scan enable and clock gate test enable comes from scan_en" }
} message]} {
    fail "check could not run: $message"
}

if {$failures} {
    puts "check_floorplan: $failures violation(s)"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
