# ============================================================================
# macros.tcl : tile and SRAM placement from the tile outline
# ============================================================================

source $::env(XTC_TOP_FLOW)/plan.tcl

# Macros are found by master. The line or capture number is the first
# number in the instance name (u_tile3, u_gain3/u_macro, u_cap1/u_macro).
proc ::macros_by_master {master count} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {([0-9]+)} [$inst getName] -> number]} {
            utl::error FLW 910 "No line number in [$inst getName]"
        }
        dict set found [scan $number %d] $inst
    }
    if {[lsort -integer [dict keys $found]] ne [lsort -integer [lrange {0 1 2 3 4 5} 0 [expr {$count - 1}]]]} {
        utl::error FLW 911 "Expected $count instances of $master numbered from 0, found [dict keys $found]"
    }
    return $found
}

# Every macro stands upright (R0): the SRAM pins then face south, towards
# their port registers and tiles, and the tiles keep their DAC pins south.
proc ::place_fixed {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    utl::report "[format {%-28s %-34s %9.3f %9.3f} [$inst getName] [[$inst getMaster] getName] $x $y]"
}

# tiles in line order along the south edge
dict for {line inst} [macros_by_master $plan::tile_master $plan::lines] {
    place_fixed $inst [lindex $plan::tile_x $line] $plan::tile_y
}

# gain SRAM L over tile L at the north edge
dict for {line inst} [macros_by_master $plan::gain_master $plan::lines] {
    place_fixed $inst [lindex $plan::gain_x $line] $plan::gain_y
}

# capture SRAMs over channels 1/2 and 3/4
dict for {number inst} [macros_by_master $plan::capture_master 2] {
    place_fixed $inst [lindex $plan::capture_x $number] $plan::capture_y
}

# tone bus clone regions
source $::env(XTC_TOP_FLOW)/regions.tcl
