# ============================================================================
# flat_design.tcl : one corner of the tile or the flat top
# ============================================================================
#
# Sourced by the sta checks after they set check_name. The environment gives
# XTC_CORNER (slow or fast), XTC_LEVEL (top, the default, or tile),
# XTC_TILE_NETLIST and XTC_TILE_SPEF, and at the top XTC_TOP_NETLIST and
# XTC_TOP_SPEF. The tile enters the top as its netlist, never as its
# Liberty view, so that paths inside the tiles see the top's clock tree.

set failures 0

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

proc readable {name} {
    set path [setting $name]
    if {![file readable $path]} {
        fail "$name: cannot read $path"
        finish
    }
    return $path
}

set corner [setting XTC_CORNER]
set level  [expr {[info exists ::env(XTC_LEVEL)] && $::env(XTC_LEVEL) ne "" ? $::env(XTC_LEVEL) : "top"}]
if {$level ni {top tile}} {
    fail "unknown level $level"
    finish
}
set tile_netlist [readable XTC_TILE_NETLIST]
set tile_spef    [readable XTC_TILE_SPEF]
if {$level eq "top"} {
    set top_netlist [readable XTC_TOP_NETLIST]
    set top_spef    [readable XTC_TOP_SPEF]
}

# ============================================================================
# Libraries of the corner
# ============================================================================
set corner_views [dict create \
    slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C} \
    fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}]
if {![dict exists $corner_views $corner]} {
    fail "unknown corner $corner"
    finish
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/[dict get $corner_views $corner stdcell].lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_[dict get $corner_views $corner sram].lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================
set tiles {}
if {$level eq "tile"} {
    read_verilog $tile_netlist
    if {[catch {link_design xtc_tile} message]} {
        fail "link failed: $message"
        finish
    }
    if {[catch {read_spef $tile_spef} message]} {
        fail "SPEF not read: $message"
        finish
    }
} else {
    read_verilog $top_netlist
    read_verilog $tile_netlist
    if {[catch {link_design xtc_top} message]} {
        fail "link failed: $message"
        finish
    }

    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "xtc_tile"} { lappend tiles [get_full_name $cell] }
    }
    set tiles [lsort -dictionary $tiles]
    if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}} {
        fail "tile instances are {$tiles}, expected u_tile0 to u_tile5"
        finish
    }

    # the tile's parasitics once per instance
    if {[catch {
        read_spef $top_spef
        foreach tile $tiles { read_spef -path $tile $tile_spef }
    } message]} {
        fail "SPEF not read: $message"
        finish
    }
}

# ============================================================================
# Annotation
# ============================================================================
# A net without parasitics would be timed as a bare pin load. Drivers with
# no load (clock tree dummy loads, unused tile inputs) are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
    finish
}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
    }
}
set leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]
puts [format "%s %-4s %-4s leaf cells %d, tiles %d, loaded drivers without parasitics %d" \
    $check_name $level $corner $leaf_cells [llength $tiles] $unannotated]
if {$unannotated > 0} { fail "$unannotated loaded drivers without parasitics" }
