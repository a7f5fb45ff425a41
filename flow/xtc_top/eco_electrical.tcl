# ============================================================================
# eco_electrical.tcl : capacitance and slew misses of the routed ECO top
# ============================================================================

# The ECO round repairs slew and capacitance on parasitics that, for the
# nets it creates, are estimated from placement. On top_fp8_r4 one of them,
# a sg13g2_buf_1 that repair_design put on a net of about 960 um
# (fanout36959), drove 312.5 fF at sign-off against the cell's 300. This
# stage reads the ECO top with its own extraction of every corner (written
# by eco_parasitics.tcl in a session of its own, stem 6_eco_electrical),
# gives each driver of a pin over its limit the next buffer size, lets the
# legalizer place the grown cells with every other cell locked, routes the
# nets of every cell that changed again, and runs the route's antenna
# rounds and gate (antenna_eco.tcl) before the fill. A driver that is not a
# buffer of the list fails the stage; whether the swap mended the miss is
# left to sign-off.
utl::set_metrics_stage "eco_electrical__{}"
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow typ fast} {
    read_spef -corner $corner $results/6_eco_electrical_$corner.spef
}
set ::clock_tree_built 1
source constraints/xtc_top_func.sdc
set_operating_conditions -analysis_type on_chip_variation
set block [ord::get_db_block]

# pins over a limit, from the checker's list of violators
proc ::electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
            sg13g2_buf_8 sg13g2_buf_16}
set violators [electrical_violators]
utl::report "eco_electrical: [llength $violators] pins over a slew or capacitance limit: $violators"
set drivers [dict create]
foreach pin_name $violators {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 980 "eco_electrical: pin $pin_name of the checker's report not found"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [$driver instance]] [$driver instance]
    }
}

if {![dict size $drivers]} {
    utl::report "eco_electrical: nothing to grow; the ECO top is written unchanged"
    write_db $results/6_1_fill.odb
    exit
}

remove_fillers
array set before_place {}
foreach inst [$block getInsts] {
    set before_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
dict for {name instance} $drivers {
    set master [get_property $instance ref_name]
    if {![dict exists $larger $master]} {
        utl::error FLW 981 "eco_electrical: driver $name is a $master, not a buffer that this stage grows"
    }
    replace_cell $instance [dict get $larger $master]
    utl::report "eco_electrical: $name from $master to [dict get $larger $master]"
}

# legalize the grown cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $drivers [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the estimate of the changed nets, and the misses left
set changed {}
foreach inst [$block getInsts] {
    if {$before_place([$inst getName]) ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
utl::report "eco_electrical: [llength $changed] cells changed, [dict size $nets] nets to route again"

# routing: the changed nets' wires are destroyed and the router routes
# them on their own guides, as in the antenna rounds. With incremental
# global routing first, the router started from 95 markers for 2 nets and
# took 14 minutes on top_fp8_r4 eco.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -droute_end_iter 24 -drc_report_iter_step 4 -output_drc $reports/6_eco_electrical_drc.rpt -verbose 1

set ::antenna_stage     6_eco_electrical
set ::antenna_tag       eco7
set ::antenna_failed_db $results/6_eco_electrical-failed.odb
source $::env(XTC_TOP_FLOW)/antenna_eco.tcl

# The grown drivers are judged by sign-off's extraction: an estimate of
# the changed nets here (est::estimate_parasitic_net) crashed in this
# session on top_fp8_r4 eco.

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/6_1_fill.odb
