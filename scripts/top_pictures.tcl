# ============================================================================
# top_pictures.tcl : labelled floorplan, congestion and SRAM corner views
# ============================================================================

# QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/top_pictures.tcl,
# with XTC_ODB, XTC_PICTURE (a .png), XTC_RUN and XTC_VIEW (floorplan,
# congestion, corners or diodes) set. The corners view writes one picture
# per corner, the diodes view one per SRAM pin in XTC_PINS (a list of
# INSTANCE/PIN), each named after XTC_PICTURE. XTC_WIDTH overrides the
# width in pixels.

if {![gui::enabled]} {
    foreach name {XTC_ODB XTC_PICTURE XTC_RUN XTC_VIEW} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            utl::error FLW 860 "$name is not set"
        }
    }
    if {$::env(XTC_VIEW) ni {floorplan congestion corners diodes}} {
        utl::error FLW 861 "XTC_VIEW is $::env(XTC_VIEW), expected floorplan, congestion, corners or diodes"
    }
    if {$::env(XTC_VIEW) eq "diodes" && (![info exists ::env(XTC_PINS)] || [llength $::env(XTC_PINS)] == 0)} {
        utl::error FLW 872 "XTC_PINS is not set"
    }
    read_db $::env(XTC_ODB)
    gui::show "source [info script]" false
    exit
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set view  $::env(XTC_VIEW)
set run   $::env(XTC_RUN)
set stage [file join [file tail [file dirname $::env(XTC_ODB)]] [file tail $::env(XTC_ODB)]]

proc um {value} { return [expr {$value / double($::dbu)}] }

# An unknown display control only gives a warning, which would leave a
# layer or an overlay silently out of the picture.
proc display {name visible} {
    gui::set_display_controls $name visible true
    if {[string first * $name] < 0 && ![gui::check_display_controls $name visible]} {
        utl::error FLW 862 "No display control $name"
    }
    gui::set_display_controls $name visible $visible
}

proc picture_width {default} {
    if {[info exists ::env(XTC_WIDTH)]} { return $::env(XTC_WIDTH) }
    return $default
}

# Caption strip of two text lines below the die, sized in pixels, so that
# it keeps its look at any picture width. Returns the area to save.
proc caption_area {width east_margin first second} {
    set west  [expr {[um [$::die xMin]] - 30}]
    set east  [expr {[um [$::die xMax]] + $east_margin}]
    set scale [expr {($east - $west) / $width}]
    set x     [expr {$west + 10 * $scale}]
    add_label -position [list $x [expr {-15 * $scale}]] -anchor "left center" -color white -size 11 $first
    foreach {color text} $second {
        add_label -position [list $x [expr {-35 * $scale}]] -anchor "left center" -color $color -size 11 $text
        set x [expr {$x + 7.5 * $scale * ([string length $text] + 4)}]
    }
    return [list $west [expr {-48 * $scale}] $east [expr {[um [$::die yMax]] + 10}]]
}

proc save_checked {area width path} {
    file delete $path
    save_image -area $area -width $width $path
    if {![file exists $path] || [file size $path] == 0} {
        utl::error FLW 863 "No picture written to $path"
    }
    utl::report "picture $path"
}

# ============================================================================
# Macros by master
# ============================================================================
# kind, master, count, label size, highlight group and its colour, key text
set macro_kinds {
    tile    xtc_tile                        6 20 0 "#40e040" "tiles"
    gain    RM_IHPSG13_1P_256x64_c2_bm_bist 6 11 1 "#f0d020" "gain SRAMs"
    capture RM_IHPSG13_1P_256x32_c2_bm_bist 2  9 2 "#40d0ff" "capture SRAMs"
}
set macros {}
foreach {kind master_name count size group color key} $macro_kinds {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    if {[llength $found] != $count} {
        utl::error FLW 864 "[llength $found] instances of $master_name, expected $count"
    }
    dict set macros $kind [lmap inst_name [lsort -dictionary $found] { $block findInst $inst_name }]
}

proc macro_label {inst size} {
    set box [$inst getBBox]
    add_label -position [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -anchor center -color white -size $size [$inst getName]
}

# ============================================================================
# Fences
# ============================================================================
# The clone fences stay in the database. The port register fences are lifted
# after global placement and survive only as block properties, so they are
# rebuilt here as regions for drawing. The database is never written back.
proc fence_boxes {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        dict set fences [$region getName] [lmap box [$region getBoundaries] {
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    foreach property [odb::dbProperty_getProperties $block] {
        set name [$property getName]
        if {![string match fence:* $name]} continue
        set value [[odb::dbStringProperty_find $block $name] getValue]
        set boxes [split [lindex [split $value "\n"] 0] ,]
        set fence [string range $name 6 end]
        if {[dict exists $fences $fence]} continue
        set region [odb::dbRegion_create $block $fence]
        foreach box $boxes {
            if {[llength $box] != 4} {
                utl::error FLW 865 "Fence $fence has a malformed box: $box"
            }
            odb::dbBox_create $region {*}$box
        }
        dict set fences $fence $boxes
    }
    return $fences
}

# ============================================================================
# Floorplan
# ============================================================================
if {$view eq "floorplan"} {
    set fence_color "#ff9040"
    display "Nets/*"               false
    display "Layers/*"             false
    display "Instances/StdCells/*" false
    display "Instances/Physical/*" false
    display "Misc/Instances/Names" false
    display "Misc/Regions"         true
    gui::set_display_controls "Misc/Regions" color "${fence_color}50"

    set fences [fence_boxes]
    if {[dict size $fences] < 27} {
        utl::error FLW 866 "[dict size $fences] fences found, expected 27"
    }

    foreach {kind master_name count size group color key} $macro_kinds {
        foreach inst [dict get $macros $kind] {
            gui::highlight_inst [$inst getName] $group
            macro_label $inst $size
        }
    }

    # label in the largest box of each fence, clipped to the die
    dict for {fence boxes} $fences {
        set best {}
        set best_area -1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set x0 [expr {max($x0, [$die xMin])}]
            set x1 [expr {min($x1, [$die xMax])}]
            set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            if {$area > $best_area} { set best [list $x0 $y0 $x1 $y1]; set best_area $area }
        }
        lassign $best x0 y0 x1 y1
        set label_y [um [expr {($y0 + $y1) / 2}]]
        if {$x1 == [$die xMax]} {
            add_label -position [list [um $x1] $label_y] -anchor "right center" -color $fence_color -size 8 $fence
        } else {
            add_label -position [list [um [expr {($x0 + $x1) / 2}]] $label_y] -anchor center -color $fence_color -size 8 $fence
        }
    }

    # key in the highlight colours
    set keys {}
    foreach {kind master_name count size group color key} $macro_kinds { lappend keys $color $key }
    lappend keys $fence_color "register fences (port register fences hold for global placement only)"
    set width [picture_width 1400]
    set area  [caption_area $width 30 "xtc_top floorplan, run $run ($stage)" $keys]
    save_checked $area $width $::env(XTC_PICTURE)
}

# ============================================================================
# Global route congestion
# ============================================================================
if {$view eq "congestion"} {
    display "Nets/*"                       false
    display "Layers/*"                     false
    display "Instances/StdCells/*"         false
    display "Instances/Physical/*"         false
    display "Misc/Instances/Names"         false
    display "Heat Maps/Routing Congestion" true
    gui::set_heatmap Routing ShowLegend 1

    # The heat map stays empty, with only a warning, when the database
    # carries no global route.
    set dump [file rootname $::env(XTC_PICTURE)].csv
    file delete $dump
    gui::dump_heatmap Routing $dump
    set handle [open $dump]
    set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
    close $handle
    file delete $dump
    if {[llength $rows] < 1} {
        utl::error FLW 867 "The routing congestion heat map of $stage is empty"
    }
    lassign [split [lindex $rows 0] ,] x0 y0 x1 y1
    set gcell [format %.1f [expr {$x1 - $x0}]]

    foreach {kind master_name count size group color key} $macro_kinds {
        foreach inst [dict get $macros $kind] { macro_label $inst $size }
    }

    # room east of the die for the legend, which is drawn at the top right
    set width [picture_width 1400]
    set area  [caption_area $width 450 "xtc_top global route congestion, run $run ($stage), gcells of $gcell um" \
        [list white "Usage over capacity in each gcell, the worse of the horizontal and vertical layers. Macros read 100%, since their obstructions take a whole direction."]]
    save_checked $area $width $::env(XTC_PICTURE)
}

# ============================================================================
# Capture SRAM corners
# ============================================================================
# Label text with a black outline, drawn as offset copies underneath, so
# that it stays readable over dense routing.
proc outlined_label {x y anchor color size text} {
    set step [expr {$::um_per_pixel * 1.2}]
    foreach {dx dy} {-1 0 1 0 0 -1 0 1 -1 -1 1 1 -1 1 1 -1} {
        add_label -position [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]] \
            -anchor $anchor -color black -size $size $text
    }
    add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
}

# Metal4 pin shapes of a macro pin in the top's coordinates
proc pin_boxes {inst pin} {
    set box    [$inst getBBox]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 869 "[$inst getName] is placed $orient"
    }
    set boxes {}
    foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "Metal4"} continue
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            lappend boxes [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
    }
    return $boxes
}

if {$view eq "corners"} {
    set width [picture_width 800]
    set half  20.0
    set um_per_pixel [expr {2 * $half / $width}]

    display "Layers/*"             false
    display "Layers/Metal4"        true
    display "Layers/Via4"          true
    display "Layers/Metal5"        true
    display "Instances/StdCells/*" false
    display "Instances/Physical/*" false
    display "Misc/Instances/Names" false
    display "Misc/Detailed view"   true
    display "Misc/Highlight selected" true

    # Via4 is drawn below Metal5, so Metal5 is made translucent to leave the
    # cuts in sight. The Via4 blockages over the SRAM power pins are hidden,
    # because they are drawn opaque and would cover the cuts on those pins.
    display "Blockages/Routing"    false
    gui::set_display_controls "Layers/Metal4" color "#30c030"
    gui::set_display_controls "Layers/Via4"   color "#ffffff"
    gui::set_display_controls "Layers/Metal5" color "#4070ff50"

    # supply pins, outlined as a selection, since a highlight fill would
    # hide the cuts on them
    set supplies {VDD! VSS! VDDARRAY!}
    set corners {
        south-west xMin yMin
        south-east xMax yMin
        north-west xMin yMax
        north-east xMax yMax
    }

    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {!$routed} {
        utl::error FLW 871 "$stage carries no detailed route"
    }

    foreach inst [dict get $macros capture] {
        set name [$inst getName]
        set box  [$inst getBBox]
        foreach pin $supplies {
            if {[$inst findITerm $pin] eq "NULL"} {
                utl::error FLW 868 "$name has no supply pin $pin"
            }
            if {[select -type ITerm -name "$name/$pin"] != 1} {
                utl::error FLW 870 "Cannot select $name/$pin"
            }
        }

        foreach {corner x_edge y_edge} $corners {
            set x [um [$box $x_edge]]
            set y [um [$box $y_edge]]
            set west  [expr {$x - $half}]
            set south [expr {$y - $half}]
            set east  [expr {$x + $half}]
            set north [expr {$y + $half}]
            gui::clear_labels

            # pin names inside the SRAM near the far edge of the window, title
            # and key in the half of the window outside the SRAM
            if {$y_edge eq "yMax"} {
                set label_y  [expr {$south + 1.5}]
                set text_y   [expr {$north - 0.6}]
                set anchor   "top left"
                set line_step [expr {-22 * $um_per_pixel}]
            } else {
                set label_y  [expr {$north - 1.5}]
                set text_y   [expr {$south + 0.6}]
                set anchor   "bottom left"
                set line_step [expr {22 * $um_per_pixel}]
            }
            foreach pin $supplies {
                foreach pin_box [pin_boxes $inst $pin] {
                    lassign [lmap value $pin_box { um $value }] x0 y0 x1 y1
                    if {$x1 <= $west || $x0 >= $east || $y0 > $label_y || $y1 < $label_y} continue
                    set middle [expr {(max($x0, $west) + min($x1, $east)) / 2}]
                    outlined_label $middle $label_y center "#ffff40" 10 $pin
                }
            }

            set lines [list \
                [list white     "$name $corner corner ([format %.2f $x], [format %.2f $y]) um"] \
                [list white     "run $run ($stage)"] \
                [list "#50e050" "Metal4 wires and SRAM pins"] \
                [list "#b0f0b0" "SRAM Metal4 obstruction"] \
                [list "#ffffff" "Via4 cuts"] \
                [list "#80a0ff" "Metal5"] \
                [list "#ffff40" "SRAM supply pins, outlined"]]
            if {$anchor eq "bottom left"} { set lines [lreverse $lines] }
            foreach line $lines {
                lassign $line color text
                outlined_label [expr {$west + 0.6}] $text_y $anchor $color 11 $text
                set text_y [expr {$text_y + $line_step}]
            }

            set picture [file rootname $::env(XTC_PICTURE)]_[lindex [split $name .] 0]_[string map {- ""} $corner].png
            save_checked [list $west $south $east $north] $width $picture
        }
    }
}

# ============================================================================
# Diodes at SRAM input pins
# ============================================================================
# One window for each SRAM pin of XTC_PINS: the pin's net on Metal1 to
# Metal4 and the sg13g2_antennanp on that net nearest the pin, both
# highlighted. A pin whose net carries no such diode fails the view.
if {$view eq "diodes"} {
    set width [picture_width 800]
    set half  15.0
    set um_per_pixel [expr {2 * $half / $width}]

    display "Layers/*"             false
    # Other nets' wires in dim translucent colours, so that the highlighted
    # net and diode stand out.
    foreach {layer color} {Metal1 "#5060a060" Via1 "#80808060" Metal2 "#a0404060" Via2 "#80808060"
                           Metal3 "#40a04060" Via3 "#80808060" Metal4 "#a0a04060"} {
        display "Layers/$layer" true
        gui::set_display_controls "Layers/$layer" color $color
    }
    display "Instances/StdCells/*" true
    display "Instances/Physical/*" true
    display "Misc/Instances/Names" false
    display "Misc/Detailed view"   true
    display "Blockages/Routing"    false

    foreach pin_name $::env(XTC_PINS) {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            utl::error FLW 873 "No pin $pin_name"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::error FLW 874 "$pin_name has no routed net"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            utl::error FLW 875 "$pin_name has no pin shape"
        }
        set best {}
        set best_distance {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
        }
        if {$best eq ""} {
            utl::error FLW 876 "No sg13g2_antennanp on [$net getName], the net of $pin_name"
        }
        set diode_box [$best getBBox]
        set diode_x [expr {([$diode_box xMin] + [$diode_box xMax]) / 2}]
        set diode_y [expr {([$diode_box yMin] + [$diode_box yMax]) / 2}]
        set x [um [expr {($pin_x + $diode_x) / 2}]]
        set y [um [expr {($pin_y + $diode_y) / 2}]]
        set west  [expr {$x - $half}]
        set south [expr {$y - $half}]
        set east  [expr {$x + $half}]
        set north [expr {$y + $half}]
        if {abs([um $pin_x] - [um $diode_x]) > 2 * $half - 2 || abs([um $pin_y] - [um $diode_y]) > 2 * $half - 2} {
            utl::error FLW 877 "[$best getName] lies more than [expr {2 * $half - 2}] um from $pin_name"
        }

        gui::clear_highlights -1
        gui::clear_labels
        gui::highlight_net [$net getName] 0
        gui::highlight_inst [$best getName] 1

        outlined_label [um $pin_x] [um $pin_y] "bottom center" "#ffff40" 10 "[lindex [split $pin_name /] end]"
        outlined_label [um $diode_x] [um [$diode_box yMax]] "bottom center" "#ff8080" 10 "[$best getName]"
        set text_y [expr {$south + 0.6}]
        set lines [list \
            [list white "$pin_name on [$net getName], diode [$best getName]"] \
            [list white "pin ([format %.2f [um $pin_x]], [format %.2f [um $pin_y]]) um, diode ([format %.2f [um $diode_x]], [format %.2f [um $diode_y]]) um"] \
            [list white "run $run ($stage), Metal1 to Metal4"]]
        foreach line [lreverse $lines] {
            lassign $line color text
            outlined_label [expr {$west + 0.6}] $text_y "bottom left" $color 11 $text
            set text_y [expr {$text_y + 22 * $um_per_pixel}]
        }

        set inst_name [lindex [split [lindex [split $pin_name /] 0] .] 0]
        set pin_tag [string map {[ "" ] ""} [lindex [split $pin_name /] end]]
        set picture [file rootname $::env(XTC_PICTURE)]_${inst_name}_${pin_tag}.png
        save_checked [list $west $south $east $north] $width $picture
    }
}
