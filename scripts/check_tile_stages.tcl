# ============================================================================
# check_tile_stages.tcl : stage balance of the routed tile at slow
# ============================================================================
#
# openroad -no_init -exit scripts/check_tile_stages.tcl, from the project
# root, with XTC_ODB (the routed tile) and XTC_SPEF (its parasitics at the
# slow corner). The stage table of report_tile_stages.tcl is printed first.
#
# A stage is every register-to-register path that ends in its register
# group, and its figure is the longest path delay among them, from the
# launch register's clock pin to the capture register's data pin. The delay
# line T0 to T1 to T3 is exempt, so it is no stage of its own.

set balance_limit 1.2

set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc finish {} {
    if {$::failures} {
        puts "check_tile_stages: $::failures failure(s)"
        exit 1
    }
    puts "check_tile_stages: clean"
    exit 0
}

foreach name {XTC_ODB XTC_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name: no readable file"
        finish
    }
}

# stage table on the built tree
set ::env(XTC_CLOCK_TREE_BUILT) 1
if {[catch {source [file join [file dirname [info script]] report_tile_stages.tcl]} message]} {
    fail "stage report did not run: $message"
    finish
}
puts ""

# ============================================================================
# Stage balance
# ============================================================================
# A path's figure is its data arrival less the clock arrival at its launch
# register, so that gated and free branches of the tree compare fairly. The
# launch latency is read from the report of each path. Path objects do not
# outlive the next report, so their figures are copied out first.
proc launch_clock_arrival {start end} {
    sta::redirect_string_begin
    report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max -format full -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $text -> latency]} {
        fail "no launch clock latency in the report of the path to $end"
        return 0.0
    }
    return $latency
}

set registers [all_registers -cells]
set figures {}
foreach {stage label group} [list 4 "T0, taps, set to SA" $SA 5 "SA to SB" $SB 6 "SB to OUT" $OUT] {
    if {![llength $group]} {
        fail "stage $stage: no capture register found"
        continue
    }
    set candidates {}
    foreach path [find_timing_paths -from $registers -to $group -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        lappend candidates [list [expr {[$path data_arrival_time] * 1e9}] [expr {[$path slack] * 1e9}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $candidates]} {
        fail "stage $stage: no register-to-register path"
        continue
    }

    # The 50 latest arrivals hold the longest path, since launch latencies
    # differ by far less than the spread of arrivals.
    set latest {}
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 49] {
        lassign $candidate arrival slack start end
        set delay [expr {$arrival - [launch_clock_arrival $start $end]}]
        if {![llength $latest] || $delay > [lindex $latest 0]} {
            set latest [list $delay $slack $end]
        }
    }
    lappend figures [list $stage $label {*}$latest]
}
if {[llength $figures] != 3} { finish }

set slowest [tcl::mathfunc::max {*}[lmap figure $figures { lindex $figure 2 }]]
foreach figure $figures {
    lassign $figure stage label arrival slack endpoint
    set below [expr {$slowest - $arrival}]
    puts [format "check_tile_stages stage %d %-20s path %6.3f ns  slack %6.3f ns  below the slowest %5.3f ns, limit %.1f  %s" \
        $stage $label $arrival $slack $below $balance_limit $endpoint]
    if {$below > $balance_limit} {
        fail [format "stage %d (%s) is %.3f ns below the slowest stage, over %.1f" $stage $label $below $balance_limit]
    }
}

finish
