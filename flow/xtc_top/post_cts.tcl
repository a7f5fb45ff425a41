# ============================================================================
# post_cts.tcl : tile and SRAM clock branches, balance, repair
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc ::mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
    return [expr {$sum / [llength $iterms]}]
}

proc ::new_buffer {cell name x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A buffer between a net and its loads, except those listed in keep. New
# nets never take the name of an instance, which a Verilog netlist forbids.
proc ::buffer_loads {net cell name x y {keep {}}} {
    set buffer [new_buffer $cell $name $x $y]
    set loads  [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $loads setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm in $keep} continue
        $iterm disconnect
        $iterm connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $loads
    return $buffer
}

# A chain of buffers in front of the loads of a net, grown until the mean
# arrival at the given pins reaches the target. Each round measures the
# delay that the last stages added and inserts about four fifths of what is
# still missing. A stage that adds little (the first one can mostly relieve
# a weak driver) is followed by a single one.
proc ::delay_to {net pins target cell prefix x y {keep {}}} {
    set stages 0
    set count  1
    set now    [mean_arrival $pins]
    while {$now < $target - 0.03 && $stages < 80} {
        for {set i 0} {$i < $count} {incr i} {
            buffer_loads $net $cell "${prefix}_$stages" $x [expr {$y - [um [expr {3.78 * ($stages % 8)}]]}] $keep
            incr stages
        }
        estimate_parasitics -placement
        set before $now
        set now    [mean_arrival $pins]
        set step   [expr {($now - $before) / $count}]
        set count  [expr {$step > 0.05 ? max(1, int(0.8 * ($target - $now) / $step)) : 1}]
    }
    return $stages
}

# Clock pins of the flops of one clock, through the timing graph. The
# instance is taken from the timer's own, since findInst misses every name
# that holds an escaped bracket, which is most of the flops.
proc ::flop_clock_pins {clock} {
    set iterms {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
    }
    return $iterms
}

set port_net   [[$block findBTerm core_clk] getNet]
set port_box   [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set port_x     [$port_box xMin]
set port_y     [expr {[$port_box yMin] - [um 30.0]}]

set tiles {}
set srams {}
foreach entry $::macro_clock_pins {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {$pin eq "core_clk"} { lappend tiles $iterm } else { lappend srams $iterm }
}
if {[llength $tiles] != 6 || [llength $srams] != 8} {
    utl::error FLW 971 "Expected 6 tile and 8 SRAM clock pins held out of the tree"
}

# ============================================================================
# Tile branches
# ============================================================================
# Each tile clock pin gets its own branch from the port, buffered along its
# length, with a strong buffer beside the pin, since the tile's view can
# present the whole of its clock net there. Delay for the early branches is
# added in front of that last buffer until all six tiles see the clock
# together.
set branch_inputs {}
set pin_drivers   {}
foreach iterm $tiles {
    set name   "[[$iterm getInst] getName]_clock"
    set box    [$iterm getBBox]
    set root   [new_buffer sg13g2_buf_16 ${name}_root $port_x $port_y]
    set last   [new_buffer sg13g2_buf_16 ${name}_pin [$box xMin] [expr {[$box yMax] + [um 8.0]}]]
    set branch [odb::dbNet_create $block $name]
    set pin    [odb::dbNet_create $block ${name}_pin_net]
    $branch setSigType CLOCK
    $pin    setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $branch
    [$last findITerm A] connect $branch
    [$last findITerm X] connect $pin
    $iterm connect $pin
    lappend branch_inputs [$root findITerm A]
    lappend pin_drivers   $last
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 600
estimate_parasitics -placement
utl::report "tile clock pins before balance: [lmap iterm $tiles { format %.3f [arrival $iterm] }] ns"

# The tile's registers sit behind the tile's own tree, whose insertion delay
# its slow Liberty view gives. The branches are delayed until the tile
# registers meet the top's, or the latest tile pin if that is later, since
# the top's tree can only be delayed below.
set insertion 0.0
foreach library $::env(SLOW_LIB_FILES) {
    if {[file tail $library] ne "xtc_tile_slow.lib"} continue
    set handle [open $library]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $handle] -> insertion
    close $handle
}
if {$insertion <= 0.0} {
    utl::error FLW 972 "No clock insertion delay found in the tile's slow Liberty view"
}

set core_flops [flop_clock_pins core_clk]
set latest [tcl::mathfunc::max {*}[lmap iterm $tiles { arrival $iterm }]]
set latest [expr {max($latest, [mean_arrival $core_flops] - $insertion)}]
foreach iterm $tiles last $pin_drivers {
    set box [$last getBBox]
    delay_to [[$last findITerm A] getNet] [list $iterm] $latest sg13g2_buf_2 \
        "[[$iterm getInst] getName]_clock_delay" [$box xMin] [expr {[$box yMin] + [um 4.0]}]
}
set tile_arrivals [lmap iterm $tiles { format %.3f [arrival $iterm] }]

# ============================================================================
# Register tree delay
# ============================================================================
# The top's registers are delayed at the root of their tree until they meet
# the tile's, where the tiles came out later.
set target     [expr {[mean_arrival $tiles] + $insertion}]
set stages     [delay_to $port_net $core_flops $target sg13g2_buf_8 core_clk_delay \
                    $port_x [expr {$port_y - [um 40.0]}] $branch_inputs]
utl::report [format "tile clock pins %s ns; tile registers %.3f ns; top registers %.3f ns after %d stages" \
    $tile_arrivals $target [mean_arrival $core_flops] $stages]

# ============================================================================
# SRAM clock branches
# ============================================================================
# The SRAMs need about 1 ns of input hold at slow, so each clock pin joins
# the register tree at the net that puts it about 0.6 ns ahead of its own
# port registers, through a buffer beside the pin.
set sram_lead    0.60
set buffer_delay 0.15
set reach        [um 600.0]

# core tree nets below the port through buffers, tile branches left out
set tree_nets {}
set frontier  [list $port_net]
while {[llength $frontier]} {
    set net      [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm in $branch_inputs} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] eq "NULL"} continue
        lappend tree_nets [list [$output getNet] $output]
        lappend frontier [$output getNet]
    }
}

proc ::feed_sram {clock_pin source} {
    set name   "[[$clock_pin getInst] getName]_clock"
    set box    [$clock_pin getBBox]
    set buffer [new_buffer sg13g2_buf_8 $name [$box xMin] [expr {[$box yMin] - [um 12.0]}]]
    set branch [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $branch
    $clock_pin connect $branch
    return $buffer
}

# The register behind an SRAM input, through buffers.
proc ::register_behind {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        if {[$master isSequential]} { return [$driver getInst] }
        if {![string match sg13g2_buf_* [$master getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

foreach clock_pin $srams {
    set sram [$clock_pin getInst]
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_pin} continue
        set register [register_behind [$iterm getNet]]
        if {$register ne "" && [$register findITerm CLK] ni $registers} {
            lappend registers [$register findITerm CLK]
        }
    }
    if {![llength $registers]} {
        utl::error FLW 973 "No port registers found for [$sram getName]"
    }
    set aim [expr {[mean_arrival $registers] - $sram_lead}]

    # nearby tree nets ordered by how close the pin would come to its aim
    set pin_box [$clock_pin getBBox]
    set ranked {}
    foreach entry $tree_nets {
        lassign $entry net output
        set box [[$output getInst] getBBox]
        if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > $reach} continue
        lappend ranked [list [expr {abs([arrival $output] + $buffer_delay - $aim)}] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {![llength $ranked]} {
        utl::error FLW 974 "No clock net within reach of [$sram getName]"
    }

    # The buffer's wire back to the tree varies, so the best few are tried.
    set buffer [feed_sram $clock_pin [lindex $ranked 0 1]]
    set best   [list 1e9 ""]
    foreach entry [lrange $ranked 0 4] {
        set source [lindex $entry 1]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        set error [expr {abs([arrival $clock_pin] - $aim)}]
        if {$error < [lindex $best 0]} { set best [list $error $source] }
        if {$error < 0.1} break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 1]
    estimate_parasitics -placement
    utl::report [format "%-20s port registers %.3f ns, clock %.3f ns from %s" [$sram getName] \
        [mean_arrival $registers] [arrival $clock_pin] [[lindex $best 1] getName]]
}

# ============================================================================
# Fabric tree balance
# ============================================================================
# The fabric tree is small and arrives early. Buffers at its root bring its
# registers to the mean arrival of the core crossing registers, so paths
# between the clocks see no more skew than paths within one.
proc ::crossing_registers {from to key} {
    set iterms {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin  [get_full_name [get_property $path $key]]
        set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $pin ""]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && $clock ni $iterms} { lappend iterms $clock }
    }
    return $iterms
}

set core_side   [concat [crossing_registers core_clk fabric_clk startpoint] \
                        [crossing_registers fabric_clk core_clk endpoint]]
set fabric_side [flop_clock_pins fabric_clk]
if {![llength $core_side] || ![llength $fabric_side]} {
    utl::error FLW 975 "No registers found on one side of the clock crossing"
}
set fabric_box [lindex [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBoxes] 0]
set stages [delay_to [[$block findBTerm fabric_clk] getNet] $fabric_side [mean_arrival $core_side] \
                sg13g2_buf_8 fabric_clk_delay [$fabric_box xMin] [expr {[$fabric_box yMin] - [um 30.0]}]]
utl::report [format "fabric registers %.3f ns, core crossing registers %.3f ns after %d stages" \
    [mean_arrival $fabric_side] [mean_arrival $core_side] $stages]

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
