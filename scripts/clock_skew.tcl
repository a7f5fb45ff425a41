# ============================================================================
# clock_skew.tcl : register clock arrival, skew and insertion delay
# ============================================================================
#
# sta -no_init -exit scripts/clock_skew.tcl, from the project root, with the
# inputs of flat_design.tcl. XTC_LEVEL=tile measures the tile alone from its
# clock pin, XTC_LEVEL=top the flat top with every tile inside it. At the
# tile, XTC_CLOCK_DRIVER optionally names the cell that drives the clock pin
# in place of the SDC's driving cell, so that the insertion delay is the one
# that the top's branch sees.
#
# A register's arrival is the midpoint of its early and late rising clock
# arrival, as for the port budgets, and so is a clock pin's. Skew is the
# latest minus the earliest register of a group. A tile's insertion delay is
# the mean of its registers less the arrival at its clock pin. Clock gates
# and SRAM clock pins are not registers here.

set check_name clock_skew
source [file join [file dirname [info script]] flat_design.tcl]

set out_limit [dict create tile 0.150 top 0.300]
set out_count 28

set ::clock_tree_built 1
if {[catch {read_sdc constraints/xtc_${level}_func.sdc} message]} {
    fail "constraints/xtc_${level}_func.sdc not read: $message"
    finish
}
set_propagated_clock [all_clocks]

if {$level eq "tile" && [info exists ::env(XTC_CLOCK_DRIVER)] && $::env(XTC_CLOCK_DRIVER) ne ""} {
    set driver [get_lib_cells -quiet */$::env(XTC_CLOCK_DRIVER)]
    if {$driver eq ""} {
        fail "no cell $::env(XTC_CLOCK_DRIVER) for the clock pin"
        finish
    }
    set_driving_cell -lib_cell [get_name $driver] -pin X [get_ports core_clk]
}

# {clock {pin arrival}} of every edge-triggered register
set memories [lmap cell [get_lib_cells -quiet -filter "is_memory == 1" */*] { get_name $cell }]
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "[get_full_name $pin] has no clock arrival"
        continue
    }
    dict set arrivals [get_name [lindex $clocks 0]] [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
if {![dict size $arrivals]} {
    fail "no clocked register"
    finish
}

proc statistics {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [lindex $sorted 0] [lindex $sorted end] $mean]
}

proc summary {label times} {
    lassign [statistics $times] count earliest latest mean
    puts [format "clock_skew %-4s %-4s %-28s registers %6d  min %6.3f  max %6.3f  mean %6.3f  skew %6.3f ns" \
        $::level $::corner $label $count $earliest $latest $mean [expr {$latest - $earliest}]]
    return $mean
}

# The arrival at a clock pin, read at the nearest cell behind it, since a
# port or a tile pin in the flat netlist has no arrival of its own.
proc pin_arrival {net_name prefix} {
    set times {}
    set net [get_nets -quiet $net_name]
    if {$net eq ""} { return "" }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![string match "$prefix*" [get_full_name $load]]} continue
        set early [get_property $load arrival_min_rise]
        set late  [get_property $load arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} { return "" }
    return [tcl::mathfunc::min {*}$times]
}

# ============================================================================
# Registers of each clock
# ============================================================================
dict for {clock pins} $arrivals {
    summary "$clock all" [dict values $pins]

    if {$level eq "tile"} continue

    set own {}
    dict for {pin time} $pins {
        if {![regexp {^u_tile\d/} $pin]} { lappend own $time }
    }
    if {[llength $own]} { summary "$clock top" $own }
}

if {![dict exists $arrivals core_clk]} {
    fail "core_clk reaches no register"
    finish
}
set core [dict get $arrivals core_clk]

# ============================================================================
# Insertion delay of the tile alone
# ============================================================================
if {$level eq "tile"} {
    set pin [pin_arrival core_clk ""]
    if {$pin eq ""} {
        fail "no arrival at the cells behind the core_clk pin"
        finish
    }
    lassign [statistics [dict values $core]] count earliest latest mean
    puts [format "clock_skew %-4s %-4s %-28s pin %6.3f  mean %6.3f  latest %6.3f  insertion %6.3f ns" \
        $level $corner "core_clk insertion" $pin $mean $latest [expr {$mean - $pin}]]
}

# ============================================================================
# Tiles at the top
# ============================================================================
set top_mean ""
if {$level eq "top"} {
    set own {}
    dict for {pin time} $core {
        if {![regexp {^u_tile\d/} $pin]} { lappend own $time }
    }
    if {![llength $own]} {
        fail "the top has no core_clk register of its own"
        finish
    }
    set top_mean [lindex [statistics $own] 3]

    puts [format "clock_skew %-4s %-4s %-8s %7s %9s %7s %7s %7s %9s" \
        $level $corner tile pin insertion mean skew OUT "from top"]
    foreach tile $tiles {
        set inside {}
        set out {}
        dict for {pin time} $core {
            if {![string match "$tile/*" $pin]} continue
            lappend inside $time
            if {[string match "$tile/*.OUT_*" $pin]} { lappend out $time }
        }
        set pin [pin_arrival $tile/core_clk $tile/]
        if {![llength $inside] || ![llength $out] || $pin eq ""} {
            fail "$tile: no core_clk register, OUT register or clock pin arrival"
            continue
        }
        lassign [statistics $inside] count earliest latest mean
        set out_offset [expr {[lindex [statistics $out] 3] - $top_mean}]
        puts [format "clock_skew %-4s %-4s %-8s %7.3f %9.3f %7.3f %7.3f %+7.3f %+9.3f" \
            $level $corner $tile $pin [expr {$mean - $pin}] $mean [expr {$latest - $earliest}] \
            $out_offset [expr {$mean - $top_mean}]]
    }
}

# ============================================================================
# OUT registers against the mean
# ============================================================================
# In the tile the reference is the mean of all its registers. At the top it
# is the mean of the top's own registers, from which the DAC output budget
# counts.
if {$level eq "tile"} {
    set reference [lindex [statistics [dict values $core]] 3]
    set groups [list ""]
} else {
    set reference $top_mean
    set groups [lmap tile $tiles { string cat $tile / }]
}
set limit [dict get $out_limit $level]

foreach prefix $groups {
    set worst 0.0
    set count 0
    dict for {pin time} $core {
        if {![string match "${prefix}*.OUT_*" $pin]} continue
        incr count
        set offset [expr {$time - $reference}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    set label [expr {$prefix eq "" ? "OUT" : "OUT [string trimright $prefix /]"}]
    puts [format "clock_skew %-4s %-4s %-28s registers %6d  worst offset from the mean %+6.3f ns, limit %.3f" \
        $level $corner $label $count $worst $limit]
    if {$count != $out_count} { fail "$label: $count OUT registers, expected $out_count" }
    if {abs($worst) > $limit} { fail "$label: clock arrival [format %+.3f $worst] ns from the mean, over $limit" }
}

finish
