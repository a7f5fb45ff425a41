# ============================================================================
# read_level.tcl : hand-off netlists and parasitics at one corner
# ============================================================================

proc handoff_fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc handoff_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        handoff_fail "$name is not set"
    }
    return $::env($name)
}

proc handoff_file {path} {
    if {![file readable $path]} {
        handoff_fail "cannot read $path"
    }
    return $path
}

set design     [handoff_setting HANDOFF_DESIGN]
set corner     [handoff_setting HANDOFF_CORNER]
set level_dir  [handoff_setting HANDOFF_DIR]
set tile_dir   [handoff_setting HANDOFF_TILE_DIR]

# ============================================================================
# Libraries of the corner
# ============================================================================
set corner_views [dict create \
    slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C} \
    typ  {stdcell sg13g2_stdcell_typ_1p20V_25C   sram typ_1p20V_25C} \
    fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}]
if {![dict exists $corner_views $corner]} {
    handoff_fail "unknown corner $corner"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty [handoff_file $platform/lib/[dict get $corner_views $corner stdcell].lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty [handoff_file $sram_lib/${sram}_[dict get $corner_views $corner sram].lib]
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
# The top is read flat, with the tile's netlist and parasitics once for
# each instance, so that its views hold the paths inside the tiles.
read_verilog [handoff_file $tile_dir/xtc_tile.v]
if {$design eq "xtc_top"} {
    read_verilog [handoff_file $level_dir/xtc_top.v]
}
if {[catch {link_design $design} message]} {
    handoff_fail "link of $design failed: $message"
}

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "xtc_tile"} { lappend tiles [get_full_name $cell] }
}
if {[catch {
    read_spef [handoff_file $level_dir/${design}_$corner.spef]
    foreach tile $tiles {
        read_spef -path $tile [handoff_file $tile_dir/xtc_tile_$corner.spef]
    }
} message]} {
    handoff_fail "SPEF not read: $message"
}

# A loaded net without parasitics would be timed as a bare pin load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    handoff_fail "cannot read the parasitic annotation report"
}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
if {$unannotated} {
    handoff_fail "$design $corner: $unannotated loaded drivers without parasitics"
}
puts [format "read_level %s %s: %d tiles, every loaded driver annotated" $design $corner [llength $tiles]]
