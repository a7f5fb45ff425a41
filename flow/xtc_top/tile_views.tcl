# ============================================================================
# tile_views.tcl : tile abstract LEF and Liberty at one corner
# ============================================================================

# One corner is loaded per session. With several loaded, write_timing_model
# gives every view the slow clock-to-output, which hides hold at the top.
set corner  $::env(VIEW_CORNER)
set outputs $::env(VIEW_DIR)
set libraries [dict create \
    slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ  $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

read_liberty [dict get $libraries $corner]
read_db $::env(TILE_ODB)

# The tile's port drivers stay out of the views: write_timing_model counts a
# driving cell into every arc, so the top would see the tile's inputs slower
# and its hold better than flat timing does.
rename ::set_driving_cell ::tile_views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename ::set_driving_cell {}
rename ::tile_views_set_driving_cell ::set_driving_cell

# parasitics and clock
source $::env(PLATFORM_DIR)/setRC.tcl
regexp {^([0-9])_} [file tail $::env(TILE_ODB)] -> stage
if {$stage >= 6} {
    if {![info exists ::env(TILE_SPEF)] || ![file exists $::env(TILE_SPEF)]} {
        utl::error FLW 941 "The routed tile's views need its SPEF, which is missing."
    }
    read_spef $::env(TILE_SPEF)
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}

# The top's tree starts at its own clock pin, so no source latency is kept.
set_clock_latency -source 0 [all_clocks]

file mkdir $outputs
write_timing_model -library_name xtc_tile_$corner $outputs/xtc_tile_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $outputs/xtc_tile.lef
}

# The tile routes on Metal1 to Metal4, which stay blocked whole. Its Metal5
# holds only the supply straps, which are pins, so the top may route over the
# tile on Metal5 between them: the whole-tile Metal5 obstruction is dropped.
if {$corner eq "typ"} {
    set lef [open $outputs/xtc_tile.lef]
    set kept {}
    set dropped 0
    set section ""
    foreach line [split [string trimright [read $lef] "\n"] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {$section ne "" && [regexp {^\s*END\s*$} $line]} { set section "" }
        if {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set section [expr {$layer eq "Metal5" ? "metal5" : "obs"}]
        }
        if {$section eq "metal5"} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    close $lef
    if {!$dropped} {
        utl::error FLW 940 "No Metal5 obstruction found in the tile abstract"
    }
    set lef [open $outputs/xtc_tile.lef w]
    puts $lef [join $kept "\n"]
    close $lef
}

# The abstract carries the antenna areas of the tile's inputs, so that the
# top's check and repair see the gates behind them.
if {$corner eq "typ"} {
    source [file join [file dirname [info script]] ../../scripts/handoff/lef_antenna.tcl]
    lef_antenna::annotate [ord::get_db_block] $outputs/xtc_tile.lef
}
