# ============================================================================
# pins.tcl : tile pin placement by interface
# ============================================================================

set block        [ord::get_db_block]
set die          [$block getDieArea]
set dbu          [$block getDbUnitsPerMicron]
set die_left     [expr {[$die xMin] / double($dbu)}]
set die_right    [expr {[$die xMax] / double($dbu)}]
set die_bottom   [expr {[$die yMin] / double($dbu)}]
set die_top      [expr {[$die yMax] / double($dbu)}]
set centre       [expr {($die_left + $die_right) / 2.0}]

# Pins alternate between Metal2 and Metal4. Control and set pins stand on
# every second track (0.96 um), tone pins on every fifth (2.40 um). This
# file is sourced inside a procedure, so the procedures share these by '::'.
set ::pin_layers {Metal2 Metal4}
set ::pin_size   {0.20 0.80}
set pin_size     $::pin_size

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

proc place_row {names first_x y} {
    set x $first_x
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size $::pin_size -force_to_die_boundary
        set x [expr {$x + $::pin_pitch}]
        incr index
    }
}

proc track_x {x} {
    return [expr {round($x / 0.48) * 0.48}]
}

# north edge, west end
set west_names {}
lappend west_names {*}[port_names {scan_in*}] scan_mode scan_en rst_n
lappend west_names {*}[port_names {line_id*}]
lappend west_names {*}[port_names {set_write*}] set_swap
for {set bit 0} {$bit < 32} {incr bit} { lappend west_names "set_data\[$bit\]" }

# north edge, east end
set east_names {}
for {set bit 32} {$bit < 64} {incr bit} { lappend east_names "set_data\[$bit\]" }
lappend east_names cap_enable
lappend east_names {*}[port_names {cap_data*}]
lappend east_names {*}[port_names {scan_out*}]

# Tone pins stand in bit order, so that the taps and the slot select of one
# bit form a column under their pins. Ordered by stream, every select bit
# needed bit b of all twelve streams and was pulled to the tile centre.
set tone_names {}
for {set bit 0} {$bit < 12} {incr bit} {
    for {set stream 0} {$stream < 12} {incr stream} { lappend tone_names "tone_i\[[expr {12 * $stream + $bit}]\]" }
    for {set stream 0} {$stream < 12} {incr stream} { lappend tone_names "tone_q\[[expr {12 * $stream + $bit}]\]" }
}

# Pin centres sit half a pin length inside the die edge.
set north_y [expr {$die_top - [lindex $pin_size 1] / 2.0}]
set south_y [expr {$die_bottom + [lindex $pin_size 1] / 2.0}]

# clock at the north centre
set clock_x [track_x $centre]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x $north_y] \
    -pin_size $pin_size -force_to_die_boundary

# Tone pins five sites apart across the middle of the edge, with one slot
# left free for the clock.
set ::pin_pitch  2.40
set half         [expr {[llength $tone_names] / 2}]
set tone_west    [expr {$clock_x - $::pin_pitch * $half}]
place_row [lrange $tone_names 0 [expr {$half - 1}]] $tone_west $north_y
place_row [lrange $tone_names $half end] [expr {$clock_x + $::pin_pitch}] $north_y
set tone_east    [expr {$clock_x + $::pin_pitch * ([llength $tone_names] - $half)}]
set ::tone_west  $tone_west
set ::tone_pitch $::pin_pitch

# control and set pins beside the tone span at two-track spacing
set ::pin_pitch  0.96
place_row $west_names [expr {$tone_west - $::pin_pitch * [llength $west_names]}] $north_y
place_row $east_names [expr {$tone_east + $::pin_pitch}] $north_y

# DAC outputs on the south edge, centred under the clock
set dac_names [port_names {dac_data*}]
set south_start [track_x [expr {$centre - $::pin_pitch * [llength $dac_names] / 2.0}]]
place_row $dac_names $south_start $south_y

# every port placed once
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 901 "Ports without a pin: $unplaced"
}
