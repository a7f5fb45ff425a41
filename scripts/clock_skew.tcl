# ============================================================================
# clock_skew.tcl : register clock arrival, skew and insertion delay
# ============================================================================
#
# sta -no_init -exit scripts/clock_skew.tcl, from the project root, with the
# inputs of flat_design.tcl. XTC_LEVEL=tile measures the tile alone from its
# clock pin, XTC_LEVEL=top the flat top with every tile inside it.
#
# A register's arrival is the midpoint of its early and late rising clock
# arrival, as for the port budgets. Skew is the latest minus the earliest
# register of a group, insertion delay the mean and the latest. Clock gates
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
# Tiles at the top
# ============================================================================
# The tile pin's arrival is read at the first cells behind it, and the
# tile's internal latency is its registers' mean less that arrival.
foreach tile $tiles {
    set inside {}
    dict for {pin time} $core {
        if {[string match "$tile/*" $pin]} { lappend inside $time }
    }
    if {![llength $inside]} {
        fail "$tile: no core_clk register"
        continue
    }

    set entry {}
    set net [get_nets -quiet $tile/core_clk]
    if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match "$tile/*" [get_full_name $load]]} continue
            set time [get_property $load arrival_min_rise]
            if {[string is double -strict $time]} { lappend entry $time }
        }
    }
    if {![llength $entry]} {
        fail "$tile: no arrival at the cells behind its core_clk pin"
        continue
    }
    set pin_arrival [tcl::mathfunc::min {*}$entry]
    set mean [summary "core_clk $tile" $inside]
    puts [format "clock_skew %-4s %-4s %-28s pin %6.3f  internal latency %6.3f ns" \
        $level $corner "core_clk $tile" $pin_arrival [expr {$mean - $pin_arrival}]]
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
    set own {}
    dict for {pin time} $core {
        if {![regexp {^u_tile\d/} $pin]} { lappend own $time }
    }
    if {![llength $own]} {
        fail "the top has no core_clk register of its own"
        finish
    }
    set reference [lindex [statistics $own] 3]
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
