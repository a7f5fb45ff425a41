# ============================================================================
# plan.tcl : top floorplan dimensions from the tile outline
# ============================================================================

# Sourced by the flow's hooks and by make (tclsh) for the die size. Every
# length is in um; the die runs south to north as DAC strip, tile row,
# logic band, port band and gain SRAM row.
namespace eval plan {

    # Bands and channels. The DAC strip holds three rows below the tiles'
    # 4 um halo, for the DAC port buffers, their hold cells and the
    # dac_align register, which otherwise spill into the channels and
    # cross the tile row twice. The logic band carries the tone bus feeds
    # and every clone's fan-out to its tiles side by side. At 165 um global
    # route kept 21,700 overflow, most of it horizontal beside the capture
    # SRAMs or spilled over the tiles, where no vertical track is free. At
    # 225 um up to 1,270 nets crossed one vertical cut north of the tiles
    # (x 2,900 um, beside the centre gap) against about 1,340 horizontal
    # tracks on Metal3 and Metal5, so 55 um more (260 tracks) brings that
    # cut to 80%. Release 1.1 adds 45 um for the open channel over the
    # capture SRAMs (see below), which need 113 um above the tiles for the
    # tone and capture wires that pass under them.
    variable site           0.48
    variable row            3.78
    variable margin         10.00
    variable channel        30.00
    variable dac_strip      22.68
    variable logic_band     325.00
    variable port_band      45.00
    variable sram_row       125.00
    variable lines          6

    # Strip kept free of cells along the tile pins and the gain SRAM pins
    # (rows.tcl halo included), so every pin escapes on its own track.
    variable pin_strip      12.00

    # macros
    variable gain_master    RM_IHPSG13_1P_256x64_c2_bm_bist
    variable capture_master RM_IHPSG13_1P_256x32_c2_bm_bist
    variable tile_master    xtc_tile
    variable gain_size      {784.48 118.78}
    variable capture_size   {416.64 118.78}

    # tile outline from its abstract LEF
    set lef [open $::env(XTC_TILE_LEF)]
    set text [read $lef]
    close $lef
    if {![regexp {MACRO\s+xtc_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> tile_width tile_height]} {
        error "plan.tcl: no SIZE for xtc_tile in $::env(XTC_TILE_LEF)"
    }
    variable tile_width
    variable tile_height

    proc snap {value grid} {
        return [format %.3f [expr {round($value / $grid) * $grid}]]
    }
    proc snap_up {value grid} {
        return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
    }

    # Tile pitch on the site grid keeps every tile's tracks aligned with the
    # top's, so DAC pins can sit straight under the tile pins.
    variable tile_left  [snap $margin $site]
    variable tile_pitch [snap_up [expr {$tile_width + $channel}] $site]
    variable tile_y     [snap $dac_strip $row]
    variable tile_top   [format %.3f [expr {$tile_y + $tile_height}]]
    variable tile_x {}
    for {set line 0} {$line < $lines} {incr line} {
        lappend tile_x [format %.3f [expr {$tile_left + $line * $tile_pitch}]]
    }
    variable channel_width [format %.3f [expr {$tile_pitch - $tile_width}]]

    # The core keeps one row clear of the south and north edges, so that no
    # rail reaches beyond the die. The gain SRAM row ends at the core's top.
    lassign $gain_size gain_width gain_height
    variable die_width  [expr {[lindex $tile_x end] + $tile_width + $tile_left}]
    variable core_top   [snap_up [expr {$tile_top + $logic_band + $port_band + $sram_row}] $row]
    variable die_height [format %.3f [expr {$core_top + $row}]]
    variable gain_y     [format %.3f [expr {$core_top - $gain_height}]]

    # Gain SRAM L stands over tile L. G2 and G3 are flush with the outer
    # edges of tiles 2 and 3, which opens the centre gap for the tone bus.
    variable gain_x {}
    for {set line 0} {$line < $lines} {incr line} {
        set left [lindex $tile_x $line]
        if {$line == 2} {
            set x $left
        } elseif {$line == 3} {
            set x [expr {$left + $tile_width - $gain_width}]
        } else {
            set x [expr {$left + ($tile_width - $gain_width) / 2.0}]
        }
        lappend gain_x [snap $x 0.005]
    }

    # Capture SRAMs over channels 1/2 and 3/4, where the fewest tone wires
    # pass from the clones to the tiles under them, and 90 um below the
    # band's top, so the core access's wires to gain ports 1 to 5 pass over
    # them in an open channel. The AXI and scan pins stand in gaps 0/1 and
    # 4/5, over no SRAM. In release 1.0 these SRAMs stood flush with the
    # port band under the AXI and scan pins, and the AXI bus turned along
    # capture SRAM 0's top edge among the gain port registers, where the
    # router shorted signal vias to the SRAM's supply pins.
    # Each capture SRAM's south edge lies in the upper half of a gcell row
    # of global route (7.2 um from the die origin), and its north edge then
    # in the lower half of one, so that the rows its edges cut lie mostly
    # beside it. At 858.06 um the south edge's row lay 5.9 um over the SRAM,
    # and global route planned Metal4 there.
    variable gcell            7.20
    variable capture_channels {1 3}
    variable capture_channel  90.00
    lassign $capture_size capture_width capture_height
    variable capture_y [expr {floor(($tile_top + $logic_band - $capture_channel - $capture_height) / $row) * $row}]
    while {fmod($capture_y + 1e-6, $gcell) < $gcell / 2.0} {
        set capture_y [expr {$capture_y - $row}]
    }
    set capture_y [format %.3f $capture_y]
    variable capture_x {}
    # Likewise the west edge lies 4.08 um into a gcell column, and with the
    # SRAM's width the east edge 3.12 um into another.
    foreach after $capture_channels {
        set middle [expr {[lindex $tile_x $after] + $tile_width + $channel_width / 2.0}]
        set west [expr {$middle - $capture_width / 2.0}]
        set west [expr {$west - fmod($west, $gcell) + 4.08}]
        lappend capture_x [snap $west 0.005]
    }

    # gaps between gain SRAMs: {west east} of each
    proc gap {west_line} {
        variable gain_x
        variable gain_size
        set west [expr {[lindex $gain_x $west_line] + [lindex $gain_size 0]}]
        set east [lindex $gain_x [expr {$west_line + 1}]]
        return [list $west $east]
    }

    proc channel_centre {west_line} {
        variable tile_x
        variable tile_width
        variable channel_width
        return [expr {[lindex $tile_x $west_line] + $tile_width + $channel_width / 2.0}]
    }
}

# make asks for the die or the core area
if {[info exists argv0] && [file tail $argv0] eq "plan.tcl"} {
    if {[lindex $argv 0] eq "core"} {
        puts [format "0 %.3f %.3f %.3f" $plan::row $plan::die_width $plan::core_top]
    } else {
        puts [format "0 0 %.3f %.3f" $plan::die_width $plan::die_height]
    }
}
