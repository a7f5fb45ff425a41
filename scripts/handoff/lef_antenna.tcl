# ============================================================================
# lef_antenna.tcl : antenna areas on the signal pins of an abstract
# ============================================================================

namespace eval lef_antenna {}

# ============================================================================
# Cell antenna areas
# ============================================================================
# The kit's cell LEF is read as text, since the odb Tcl interface returns no
# antenna areas. A pin with several entries counts its largest, as
# check_antennas does.
proc lef_antenna::read_cells {paths} {
    set cells [dict create]
    foreach path $paths {
        if {![file readable $path]} {
            utl::error FLW 990 "Cell LEF $path cannot be read."
        }
        set handle [open $path]
        set master ""
        set pin ""
        foreach line [split [read $handle] "\n"] {
            set words [string map {";" " "} $line]
            if {[regexp {^\s*MACRO\s+(\S+)} $words -> master]} {
                dict set cells $master {}
                set pin ""
            } elseif {$master ne "" && [regexp {^\s*PIN\s+(\S+)} $words -> pin]} {
                dict set cells $master $pin [dict create gate 0.0 diff 0.0]
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $words -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $words -> kind value]} {
                set key [string tolower $kind]
                set value [expr {max($value, [dict get $cells $master $pin $key])}]
                dict set cells $master $pin $key $value
            }
        }
        close $handle
    }
    return $cells
}

# ============================================================================
# Shapes of a net up to one routing level
# ============================================================================
# Each element is a list of boxes {level xmin ymin xmax ymax}, where level is
# the routing level. A via keeps its two metal boxes, so it joins the wires
# on both sides.
proc lef_antenna::wire_elements {net top_level} {
    set elements {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $elements
    }
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level <= $top_level} {
                    lappend elements [list [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getTopLayer] getRoutingLevel] > $top_level} continue
            set origin [$step cget -point]
            set boxes {}
            foreach box [$via getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level == 0} continue
                lappend boxes [list $level \
                    [expr {[$origin x] + [$box xMin]}] [expr {[$origin y] + [$box yMin]}] \
                    [expr {[$origin x] + [$box xMax]}] [expr {[$origin y] + [$box yMax]}]]
            }
            lappend elements $boxes
        }
    }
    return $elements
}

# Pin shapes are placed by hand: the Tcl interface cannot pass a Rect to
# dbTransform. Row cells are never turned by 90 degrees.
proc lef_antenna::iterm_boxes {iterm top_level} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 997 "[$inst getName] is placed $orient."
    }
    lassign [$inst getLocation] left bottom
    set width  [$master getWidth]
    set height [$master getHeight]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set level [$layer getRoutingLevel]
            if {$level == 0 || $level > $top_level} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            lappend boxes [list $level [expr {$left + $x0}] [expr {$bottom + $y0}] \
                               [expr {$left + $x1}] [expr {$bottom + $y1}]]
        }
    }
    return $boxes
}

proc lef_antenna::touch {first second} {
    foreach a $first {
        lassign $a level ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$level == $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

# ============================================================================
# Input pins
# ============================================================================
# Gate area is that of every gate on the pin's net. Diffusion area counts
# only where a diode or a driver joins the pin's shape on the pin's layer or
# below: the top's check adds a macro pin's diffusion from the pin's layer
# up, so a diode or driver that the block joins only on a higher metal must
# not count. Outputs get the same: without their drivers' diffusion the
# top's check and repair take every wire from a block output to a top gate
# as unprotected.
proc lef_antenna::signal_pins {block cells} {
    set tech  [[$block getDb] getTech]
    set pins  [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
        set net [$bterm getNet]

        set pin_boxes {}
        set pin_level 99
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                set pin_level [expr {min($pin_level, $level)}]
                lappend pin_boxes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$pin_level == 99} {
            utl::error FLW 991 "Input [$bterm getName] has no pin shape."
        }
        set pin_layer [[$tech findRoutingLayer $pin_level] getName]

        set gate 0.0
        set diff 0.0
        set diodes 0
        if {$net ne "NULL"} {
            # areas of every pin on the net
            set loads {}
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                set term   [[$iterm getMTerm] getName]
                if {![dict exists $cells [$master getName] $term]} {
                    utl::error FLW 992 "No antenna data for [$master getName]/$term on [$net getName]."
                }
                set areas [dict get $cells [$master getName] $term]
                if {[$iterm isInputSignal]} {
                    set gate [expr {$gate + [dict get $areas gate]}]
                }
                if {[dict get $areas gate] > 0 || [dict get $areas diff] > 0} {
                    lappend loads [list $iterm $areas]
                }
                if {[dict get $areas diff] > 0} {
                    incr diodes
                }
            }

            # Wires and cell pins from the pin, on its layer and below. A cell
            # pin conducts too: the router passes through a diode's Metal1.
            set waiting {}
            foreach boxes [wire_elements $net $pin_level] {
                lappend waiting [list {} $boxes]
            }
            foreach load $loads {
                lappend waiting [list $load [iterm_boxes [lindex $load 0] $pin_level]]
            }
            set reached [list $pin_boxes]
            set grown 1
            while {$grown} {
                set grown 0
                set left {}
                foreach element $waiting {
                    lassign $element load boxes
                    set joined 0
                    foreach known $reached {
                        if {[touch $boxes $known]} {
                            set joined 1
                            break
                        }
                    }
                    if {!$joined} {
                        lappend left $element
                        continue
                    }
                    lappend reached $boxes
                    set grown 1
                    if {$load ne ""} {
                        set diff [expr {$diff + [dict get [lindex $load 1] diff]}]
                    }
                }
                set waiting $left
            }
        }
        dict set pins [$bterm getName] [dict create layer $pin_layer gate $gate diff $diff diodes $diodes \
                                            direction [$bterm getIoType]]
    }
    return $pins
}

# ============================================================================
# Abstract
# ============================================================================
# Writes the areas into the PIN statements of the block's macro in the LEF
# and returns them by pin. Every input pin must get its areas exactly once.
proc lef_antenna::annotate {block lef_path} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    set pins [signal_pins $block [read_cells [list $kit]]]

    set handle [open $lef_path]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle

    set design [$block getName]
    set kept {}
    set inside 0
    set pin ""
    set annotated [dict create]
    foreach line $lines {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set inside [expr {$name eq $design}]
        } elseif {$inside && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$inside && $pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$inside && $pin ne "" && [regexp {^\s*DIRECTION\s+(INPUT|OUTPUT)\b} $line -> direction]} {
            if {![dict exists $pins $pin] || [dict get $pins $pin direction] ne $direction} {
                utl::error FLW 993 "Pin $pin of the abstract is no [string tolower $direction] of $design."
            }
        } elseif {$inside && $pin ne "" && [regexp {^\s*ANTENNA} $line]} {
            utl::error FLW 996 "Pin $pin of the abstract already carries antenna data."
        } elseif {$inside && $pin ne "" && [dict exists $pins $pin] && ![dict exists $annotated $pin]
                  && [regexp {^\s*PORT\s*$} $line]} {
            set areas [dict get $pins $pin]
            set layer [dict get $areas layer]
            if {[dict get $areas diff] > 0} {
                lappend kept [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $areas diff] $layer]
            }
            if {[dict get $areas direction] eq "INPUT" || [dict get $areas gate] > 0} {
                lappend kept "    ANTENNAMODEL OXIDE1 ;"
                lappend kept [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $areas gate] $layer]
            }
            dict set annotated $pin 1
        }
        lappend kept $line
    }
    set missing {}
    foreach name [dict keys $pins] {
        if {![dict exists $annotated $name]} { lappend missing $name }
    }
    if {[llength $missing]} {
        utl::error FLW 994 "[llength $missing] inputs of $design have no pin in $lef_path: [lrange $missing 0 4]"
    }

    set handle [open $lef_path w]
    puts $handle [join $kept "\n"]
    close $handle

    set gates {}
    set diffs {}
    set above 0
    set outputs 0
    set driven 0
    set high 0
    dict for {name areas} $pins {
        if {[dict get $areas direction] eq "OUTPUT"} {
            incr outputs
            if {[dict get $areas diff] > 0} {
                incr driven
            } elseif {[dict get $areas diodes] > 0} {
                incr high
            }
            continue
        }
        lappend gates [dict get $areas gate]
        if {[dict get $areas diff] > 0} {
            lappend diffs [dict get $areas diff]
        } elseif {[dict get $areas diodes] > 0} {
            incr above
        }
    }
    set summary [format "%s: antenna areas on %d input pins, gate %.4f to %.4f um2" $design \
                     [llength $gates] [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
    if {[llength $diffs]} {
        append summary [format ", diffusion on %d inputs, %.4f to %.4f um2" [llength $diffs] \
                            [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs]]
    } else {
        append summary ", diffusion on no input"
    }
    append summary ", $above inputs with diodes joined only above the pin layer"
    append summary "; driver diffusion on $driven of $outputs outputs, $high outputs whose drivers join only above the pin layer"
    utl::info FLW 995 $summary
    return $pins
}
