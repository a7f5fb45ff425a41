# ============================================================================
# check_constraints.tcl : SDC matches, endpoints and supplies after placement
# ============================================================================
#
# openroad -no_init -exit scripts/check_constraints.tcl, from the project root,
# with XTC_ODB (a placed database) and XTC_SDC (one SDC file) in the
# environment. Exits 1 on any finding and when it cannot run.

set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL  $message"
}

if {[catch {
    set odb_file $::env(XTC_ODB)
    set sdc_file $::env(XTC_SDC)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

    # libraries and database
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_db $odb_file
    source $platform/setRC.tcl

    # Every warning of the SDC read is a finding: a name that matches
    # nothing, a command without objects, or a bad option.
    tee -quiet -variable sdc_log [list read_sdc $sdc_file]
    foreach line [split $sdc_log "\n"] {
        if {[regexp {WARNING|ERROR} $line]} { fail "$sdc_file: $line" }
    }

    # constrained endpoints and ports
    estimate_parasitics -placement
    tee -quiet -variable setup_log {
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
            -no_output_delay -loops -multiple_clock -generated_clocks
    }
    set heading ""
    foreach line [split $setup_log "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} {
            fail "$sdc_file: $heading"
        } elseif {[string trim $line] ne "" && $heading ne ""} {
            puts "        [string trim $line]"
        }
    }

    # supply pins of every instance
    set block     [ord::get_db_block]
    set floating  0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr floating
                if {$floating <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
            }
        }
    }
    if {$floating > 10} { fail "[expr {$floating - 10}] more unconnected supply pins" }

    # Grid continuity; cell pins on the rails only once cells are legal,
    # because a globally placed cell stands off its row.
    set grid_args -floorplanning
    if {[catch {tee -quiet -variable placement_log {check_placement}}] == 0} {
        set grid_args {}
    } else {
        puts "note  cells not yet legalized: the grid is checked without them"
    }
    foreach net {VDD VSS} {
        if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net {*}$grid_args]} message]} {
            fail "check_power_grid $net: $message"
        }
        foreach line [split $grid_log "\n"] {
            if {[regexp {WARNING|ERROR} $line]} { fail "check_power_grid $net: $line" }
        }
    }
} message]} {
    fail "check could not run: $message"
}

if {$failures} {
    puts "check_constraints: $failures finding(s) in [file tail $::env(XTC_SDC)]"
    exit 1
}
puts "check_constraints: clean for [file tail $::env(XTC_SDC)]"
exit 0
