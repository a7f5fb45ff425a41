# ============================================================================
# report_tile_stages.tcl : worst path of each tile stage at slow
# ============================================================================
#
# openroad -no_init -exit scripts/report_tile_stages.tcl, from the project
# root, with XTC_ODB (a placed or later tile database), XTC_SDC (default the
# functional constraints) and XTC_REPORT (a file for the full paths, none
# if empty). Set XTC_CLOCK_TREE_BUILT=1 on a database with its clock tree,
# and XTC_SPEF to time a routed database with its extracted parasitics in
# place of the placement estimate.

set odb_file    $::env(XTC_ODB)
set sdc_file    [expr {[info exists ::env(XTC_SDC)] ? $::env(XTC_SDC) : "constraints/xtc_tile_func.sdc"}]
set report_file [expr {[info exists ::env(XTC_REPORT)] ? $::env(XTC_REPORT) : ""}]
set spef_file   [expr {[info exists ::env(XTC_SPEF)] ? $::env(XTC_SPEF) : ""}]
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Only the slow corner is loaded, since only it is reported.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $odb_file
if {[info exists ::env(XTC_CLOCK_TREE_BUILT)] && $::env(XTC_CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
if {$spef_file ne ""} {
    read_spef $spef_file
}
read_sdc $sdc_file
if {$spef_file eq ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Stage register groups by instance name
proc registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $cell]]} { lappend found $cell; break }
        }
    }
    return $found
}

set T0   [registers {*.T0_*}]
set taps [registers {*.T1_* *.T2_* *.T3_*}]
set sets [registers {u_sets.*}]
set SA   [registers {*.SA_*}]
set SB   [registers {*.SB_*}]
set OUT  [registers {*.OUT_*}]
set cap  [registers {*.cap_sample*}]

set stages [list \
    "any to SA"             {}                        $SA \
    "any to SB"             {}                        $SB \
    "any to OUT"            {}                        $OUT \
    "inputs to T0"          [all_inputs]              $T0 \
    "inputs to set regs"    [all_inputs]              $sets \
    "inputs to SA"          [all_inputs]              $SA \
    "T0 to SA"              $T0                       $SA \
    "taps T1-T3 to SA"      $taps                     $SA \
    "set regs to SA"        $sets                     $SA \
    "T0 to T1"              $T0                       $taps \
    "SA to SB"              $SA                       $SB \
    "SB to OUT"             $SB                       $OUT \
    "SB to cap"             $SB                       $cap \
    "OUT to dac_data"       $OUT                      [get_ports dac_data*] \
    "cap to cap_data"       $cap                      [get_ports cap_data*] \
]

set report [open [expr {$report_file eq "" ? "/dev/null" : $report_file}] w]
puts [format "%-20s %8s %8s %6s  %s" stage slack arrival fails "worst endpoint"]
foreach {label from to} $stages {
    if {![llength $to]} {
        puts [format "%-20s %8s" $label "no path"]
        continue
    }
    set start {}
    if {[llength $from]} { set start [list -from $from] }
    set paths [find_timing_paths {*}$start -to $to -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "%-20s %8s" $label "no path"]
        continue
    }
    set worst [lindex $paths 0]
    set fails 0
    foreach path $paths { if {[$path slack] < 0} { incr fails } }
    puts [format "%-20s %8.3f %8.3f %6d  %s" $label [expr {[$worst slack] * 1e9}] \
        [expr {[$worst data_arrival_time] * 1e9}] $fails [get_full_name [$worst pin]]]

    if {$report_file eq ""} continue
    puts $report "\n# ============================================================================"
    puts $report "# $label"
    puts $report "# ============================================================================"
    close $report
    report_checks {*}$start -to $to -path_delay max \
        -fields {slew cap fanout} -digits 3 >> $report_file
    set report [open $report_file a]
}
close $report

puts ""
report_worst_slack -max
report_tns
