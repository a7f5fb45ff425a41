# ============================================================================
# pins.tcl : top pin placement by interface
# ============================================================================

source $::env(XTC_TOP_FLOW)/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_top    [expr {[$die yMax] / double($dbu)}]
set ::die_bottom [expr {[$die yMin] / double($dbu)}]

# North pins stand on every track (0.48 um) and alternate between Metal2 and
# Metal4, so each layer carries them at two-track spacing (0.96 um).
set ::pin_track  0.48
set ::pin_layers {Metal2 Metal4}
set ::pin_size   {0.20 0.80}

proc ::bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

proc ::track_x {x} {
    return [format %.3f [expr {round($x / $::pin_track) * $::pin_track}]]
}

# A row of pins centred in a gap between two gain SRAMs.
proc ::place_north_row {names gap} {
    lassign $gap west east
    set width [expr {$::pin_track * ([llength $names] - 1)}]
    if {$width > $east - $west - 2 * $::pin_track} {
        utl::error FLW 920 "[llength $names] pins need $width um, the gap from $west to $east is narrower"
    }
    set x [track_x [expr {($west + $east - $width) / 2.0}]]
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers [expr {$index % 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x $::die_top] \
            -pin_size $::pin_size -force_to_die_boundary
        set x [format %.3f [expr {$x + $::pin_track}]]
        incr index
    }
}

# ============================================================================
# Centre gap: tone bus, set select, clocks and resets
# ============================================================================
# The clocks stand in the middle of the gap, over the clock tree's root.
set centre {}
lappend centre {*}[bus seq_tone_i 0 143]
lappend centre {*}[bus seq_frame 0 11]
lappend centre core_rst_n core_clk fabric_clk fabric_rst_n
lappend centre {*}[bus seq_set_index 0 6] seq_set_strobe
lappend centre {*}[bus seq_tone_q 0 143]
place_north_row $centre [plan::gap 2]

# ============================================================================
# Gap 0/1: AXI4-Lite
# ============================================================================
# The core access stands right under these pins (regions.tcl), and no SRAM
# stands under the gap.
set axi {}
lappend axi {*}[bus s_axi_awaddr 0 15] s_axi_awvalid s_axi_awready
lappend axi {*}[bus s_axi_wdata 0 31] {*}[bus s_axi_wstrb 0 3] s_axi_wvalid s_axi_wready
lappend axi {*}[bus s_axi_bresp 0 1] s_axi_bvalid s_axi_bready
lappend axi {*}[bus s_axi_araddr 0 15] s_axi_arvalid s_axi_arready
lappend axi {*}[bus s_axi_rdata 0 31] {*}[bus s_axi_rresp 0 1] s_axi_rvalid s_axi_rready
place_north_row $axi [plan::gap 0]

# ============================================================================
# Gap 4/5: scan
# ============================================================================
set scan {}
lappend scan scan_en scan_mode {*}[bus scan_in 0 28] {*}[bus scan_out 0 28]
place_north_row $scan [plan::gap 4]

# ============================================================================
# South edge: DAC
# ============================================================================
# Each dac_dataL bit stands straight under the tile pin that drives it, on
# the same layer, so the top's wire is a short drop through the DAC strip.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plan::tile_master} continue
    regexp {([0-9]+)} [$inst getName] -> line
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![regexp {^dac_data\[([0-9]+)\]$} [$mterm getName] -> bit]} continue
        set box   [$iterm getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        place_pin -pin_name "dac_data$line\[$bit\]" -layer $layer \
            -location [list [track_x $x] $::die_bottom] -pin_size $::pin_size -force_to_die_boundary
    }
}

place_pin -pin_name dac_align -layer Metal2 \
    -location [list [track_x [plan::channel_centre 2]] $::die_bottom] \
    -pin_size $::pin_size -force_to_die_boundary

# every port placed once
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 921 "Ports without a pin: $unplaced"
}
