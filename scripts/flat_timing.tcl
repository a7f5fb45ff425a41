# ============================================================================
# flat_timing.tcl : setup and hold across top and tiles
# ============================================================================
#
# sta -no_init -exit scripts/flat_timing.tcl, from the project root, with
# XTC_MODE (func or shift) and the inputs of flat_design.tcl, and optionally
# XTC_REPORT (a file for the worst paths). One corner is loaded per session,
# because with several a generated clock mixes their latencies.

set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

set mode     [setting XTC_MODE]
set sdc_file constraints/xtc_top_$mode.sdc
if {$level ne "top" || ![file readable $sdc_file]} {
    fail "flat timing needs the top and the constraints of mode $mode ($sdc_file)"
    finish
}

# constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "$sdc_file not read: $message"
    finish
}
set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "$mode $corner $check: no constrained path"
        continue
    }
    set worst    [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set total    0.0
    set failing  0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "flat_timing %-5s %-4s %-5s WNS %8.3f ns  TNS %10.3f ns  failing %6d of %6d  %s" \
        $mode $corner $check $worst $total $failing [llength $paths] $endpoint]
    if {$worst < 0} { fail "$mode $corner $check slack [format %.3f $worst] ns at $endpoint" }

    if {[info exists ::env(XTC_REPORT)] && $::env(XTC_REPORT) ne ""} {
        report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} \
            -digits 3 >> $::env(XTC_REPORT)
    }
}

finish
