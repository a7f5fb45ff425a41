# ============================================================================
# check_liberty_model.tcl : Liberty view against flat timing at the ports
# ============================================================================

set check_name check_liberty_model
set failures   0

# A view may be optimistic against flat timing by at most 20 ps at a port,
# under half the 50 ps hold uncertainty that covers the skew between the
# chip's clock and the block's, so that an error of the view cannot use up
# the hold margin at a port. The view is written from the same netlists and
# parasitics, and what remains is interpolation in its output-load tables.
# Pessimism is reported and allowed.
set bound_ps 20.0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc finish {} {
    if {$::failures} {
        puts "$::check_name: $::failures failure(s)"
        exit 1
    }
    puts "$::check_name: clean"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
        finish
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        finish
    }
    return $path
}

set design   [expr {[info exists ::env(XTC_DESIGN)] ? $::env(XTC_DESIGN) : "xtc_top"}]
set mode     [setting XTC_MODE]
set corner   [setting XTC_CORNER]
set handoff  [setting XTC_HANDOFF]
set work     [setting XTC_WORK]
set level    [expr {$design eq "xtc_top" ? "top" : "tile"}]
set model    [expr {[info exists ::env(XTC_MODEL)] && $::env(XTC_MODEL) ne "" ?
                    $::env(XTC_MODEL) : "$handoff/$level/${design}_${mode}_$corner.lib"}]
set netlist  [readable $handoff/$level/$design.v]
set sdc_file [readable $handoff/$level/${design}_$mode.sdc]
readable $model
file mkdir $work

# ============================================================================
# Constraints at the ports
# ============================================================================
# Both sides read one SDC, made from the hand-off one. Budgets count from
# the clock edge at the port, since the view has no inner register to refer
# to. Port drivers go, as the view's arcs have none. The mode's derates stay
# on both sides, as the integration notes prescribe: flat timing gets them
# cell by cell, and the view gets them as the chip applies them to any cell,
# on its delay arcs and not on its setup and hold constraints.
set text [read [set handle [open $sdc_file]]]
close $handle
regsub -all {\\\n\s*} $text { } text
set statements [split $text "\n"]
set dropped {set_driving_cell|current_design}
foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side \\S+\$" $text]} {
        fail "$sdc_file has no set_timing_derate -$side"
        finish
    }
}

# A maximum delay that ignores clock latency (the asynchronous resets) has
# no arc in the view, which times those ports against the clock edge at its
# pin. Both sides time them so, from an input delay of zero on every clock.
set clocks {}
set kept {}
set unbounded {}
foreach statement $statements {
    if {[regexp "^\\s*($dropped)\\M" $statement]} continue
    if {[regexp {^create_clock -name (\S+)} $statement -> clock]} { lappend clocks $clock }
    if {[regexp {^set_max_delay -ignore_clock_latency\s+-from (.*) \S+$} $statement -> from]} {
        lappend unbounded $from
        continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $statement {} statement
    lappend kept $statement
}
foreach from $unbounded {
    foreach clock $clocks {
        lappend kept "set_input_delay 0.0 -clock \[get_clocks {$clock}\] -add_delay $from"
    }
}
set boundary $work/${design}_${mode}_$corner.boundary.sdc
set handle [open $boundary w]
puts $handle [join $kept "\n"]
close $handle

# ============================================================================
# Slack at each port
# ============================================================================
# Worst slack of the paths from each input or to each output, for setup
# (max) and hold (min). Clock ports start no data path.
proc port_slacks {} {
    set found {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} continue
            set worst {}
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq {} || $slack < $worst} { set worst $slack }
            }
            dict set found "$direction $check" $name $worst
        }
    }
    return $found
}

proc read_boundary {boundary} {
    set ::clock_tree_built 1
    if {[catch {read_sdc $boundary} message]} {
        fail "$boundary not read: $message"
        finish
    }
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Liberty view in a wrapper
# ============================================================================
# The view is linked before the netlists are read, so that the wrapper's
# instance resolves to the Liberty cell and not to the netlist's module.
set declarations {}
set connections  {}
set names        {}
set inside 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend connections  "    .${name}(${name})"
        lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
        break
    }
}
close $handle
if {![llength $names]} {
    fail "no ports of $design found in $netlist"
    finish
}
set wrapper $work/${design}_view_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_view ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_view ("
puts $handle "[join $connections ",\n"]);"
puts $handle "endmodule"
close $handle

if {[catch {read_liberty $model} message]} {
    fail "$model not read: $message"
    finish
}
read_verilog $wrapper
if {[catch {link_design ${design}_view} message]} {
    fail "link of the view failed: $message"
    finish
}
if {[get_property [get_cells u_view] ref_name] ne $design || [get_property [get_cells u_view] is_hierarchical]} {
    fail "the wrapper's instance is not the Liberty cell $design"
    finish
}
read_boundary $boundary
set from_view [port_slacks]

# ============================================================================
# Flat netlists with parasitics
# ============================================================================
set ::env(HANDOFF_DESIGN)   $design
set ::env(HANDOFF_CORNER)   $corner
set ::env(HANDOFF_DIR)      $handoff/$level
set ::env(HANDOFF_TILE_DIR) $handoff/tile
source [file join [file dirname [info script]] handoff read_level.tcl]
read_boundary $boundary
set from_flat [port_slacks]

# ============================================================================
# Comparison
# ============================================================================
set report [open $work/${design}_${mode}_$corner.ports.tsv w]
puts $report "port\tdirection\tcheck\tflat_ns\tview_ns\tdifference_ps"
foreach kind {{input setup} {input hold} {output setup} {output hold}} {
    set flat [expr {[dict exists $from_flat $kind] ? [dict get $from_flat $kind] : {}}]
    set view [expr {[dict exists $from_view $kind] ? [dict get $from_view $kind] : {}}]
    set only_flat {}
    foreach port [dict keys $flat] {
        if {![dict exists $view $port]} { lappend only_flat $port }
    }
    set only_view {}
    foreach port [dict keys $view] {
        if {![dict exists $flat $port]} { lappend only_view $port }
    }
    if {[llength $only_flat]} {
        fail "$kind: [llength $only_flat] ports timed flat have no arc in the view ([lrange $only_flat 0 4])"
    }
    if {[llength $only_view]} {
        fail "$kind: [llength $only_view] ports have an arc in the view and no flat path ([lrange $only_view 0 4])"
    }

    set optimistic  0.0
    set pessimistic 0.0
    set optimistic_port  ""
    set pessimistic_port ""
    set compared 0
    dict for {port flat_slack} $flat {
        if {![dict exists $view $port]} continue
        set view_slack [dict get $view $port]
        set difference [expr {($view_slack - $flat_slack) * 1000.0}]
        puts $report [format "%s\t%s\t%s\t%.4f\t%.4f\t%.1f" $port {*}$kind $flat_slack $view_slack $difference]
        incr compared
        if {$difference > $optimistic} {
            set optimistic $difference
            set optimistic_port $port
        }
        if {$difference < $pessimistic} {
            set pessimistic $difference
            set pessimistic_port $port
        }
    }
    if {!$compared} {
        fail "$kind: no port compared"
        continue
    }
    puts [format "%s %-5s %-4s %-6s %-5s ports %4d  optimistic %+7.1f ps at %-22s pessimistic %+7.1f ps at %s" \
        $check_name $mode $corner {*}$kind $compared $optimistic \
        [expr {$optimistic_port eq "" ? "-" : $optimistic_port}] $pessimistic \
        [expr {$pessimistic_port eq "" ? "-" : $pessimistic_port}]]
    if {$optimistic > $bound_ps} {
        fail [format "%s %s %s: the view is optimistic by %.1f ps at %s (flat %.3f ns, view %.3f ns), over %.0f ps" \
            $mode $corner $kind $optimistic $optimistic_port \
            [dict get $flat $optimistic_port] [dict get $view $optimistic_port] $bound_ps]
    }
}
close $report

finish
