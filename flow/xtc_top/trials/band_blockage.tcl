# ============================================================================
# band_blockage.tcl : a routing trial on a routed top, not part of the flow
# ============================================================================
# Blocks Metal5 and Via4 in a band (TRIAL_BAND um) under each capture
# SRAM's top edge and over each gain SRAM's bottom edge, and routes again
# every net with Metal5 or Via4 in those bands and the nets of the source's
# router markers. It asks whether the shorts at capture SRAM 0, all of them
# a Via4 from a Metal5 track inside the SRAM's top edge, go once Metal5 is
# closed there. Run with openroad in a folder of its own, with
# TRIAL_SOURCE (a routed 6_final.odb), TRIAL_DRC (its router report),
# TRIAL_BAND, XTC_TILE_LEF and XTC_TOP_FLOW set; it writes drc.rpt,
# antenna.rpt and trial.odb into the current folder.
# Figures: runs/top_route.rst section 14.
set src $::env(TRIAL_SOURCE)
set drc $::env(TRIAL_DRC)
read_db $src
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
source $::env(XTC_TOP_FLOW)/plan.tcl
set band $::env(TRIAL_BAND)
set m5 [$tech findLayer Metal5]; set v4 [$tech findLayer Via4]
set boxes {}
foreach x $plan::capture_x {
    set top [expr {$plan::capture_y + [lindex $plan::capture_size 1]}]
    lappend boxes [list $x [expr {$top - $band}] [expr {$x + [lindex $plan::capture_size 0]}] $top]
}
foreach x $plan::gain_x {
    lappend boxes [list $x $plan::gain_y [expr {$x + [lindex $plan::gain_size 0]}] [expr {$plan::gain_y + $band}]]
}
set dirty [dict create]
foreach b $boxes {
    lassign $b x0 y0 x1 y1
    set r [list [expr {round($x0*$dbu)}] [expr {round($y0*$dbu)}] [expr {round($x1*$dbu)}] [expr {round($y1*$dbu)}]]
    foreach layer [list $m5 $v4] { odb::dbObstruction_create $block $layer {*}$r }
    puts "trial: blocked Metal5 and Via4 in $b"
}
# nets with Metal5 or Via4 shapes in the boxes
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set dec [odb::dbWireDecoder]
    $dec begin [$net getWire]
    set layer ""; set prev ""
    while {1} {
        set op [$dec next]
        if {$op == 12} break
        if {$op <= 2} { set layer [[$dec getLayer] getName]; set prev "" ; continue }
        if {$op == 4 || $op == 5} {
            set p [$dec getPoint]
            if {$prev ne "" && $layer eq "Metal5"} {
                set xa [expr {min([lindex $prev 0],[lindex $p 0])}]; set xb [expr {max([lindex $prev 0],[lindex $p 0])}]
                set ya [expr {min([lindex $prev 1],[lindex $p 1])}]; set yb [expr {max([lindex $prev 1],[lindex $p 1])}]
                foreach b $boxes {
                    lassign $b x0 y0 x1 y1
                    if {$xb >= $x0*$dbu && $xa <= $x1*$dbu && $yb >= ($y0-0.5)*$dbu && $ya <= ($y1+0.5)*$dbu} { dict set dirty [$net getName] 1 }
                }
            }
            set prev [lrange $p 0 1]
        }
        if {$op == 7 || $op == 6} {
            if {$op == 7} { set v [$dec getTechVia]; set top [[$v getTopLayer] getName] } else { set v [$dec getVia]; set top [[$v getTopLayer] getName] }
            if {$top eq "Metal5" && $prev ne ""} {
                foreach b $boxes {
                    lassign $b x0 y0 x1 y1
                    if {[lindex $prev 0] >= $x0*$dbu && [lindex $prev 0] <= $x1*$dbu && [lindex $prev 1] >= ($y0-0.5)*$dbu && [lindex $prev 1] <= ($y1+0.5)*$dbu} { dict set dirty [$net getName] 1 }
                }
            }
            set layer $top
        }
    }
}
puts "trial: [dict size $dirty] nets with Metal5 or Via4 in the boxes"
set handle [open $drc]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} { dict set dirty [string map {\\ {}} $name] 1 }
    }
}
close $handle
puts "trial: [dict size $dirty] nets to reroute: [dict keys $dirty]"
remove_fillers
set pin_foot    [expr {round(($plan::tile_top - 0.80) * $dbu)}]
set grid_origin [list 0 [expr {$pin_foot % [$block getGCellTileSize]}]]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(XTC_TOP_FLOW)/route_layers.tcl
global_route -start_incremental -grid_origin $grid_origin
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "trial: no net $name"; continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set it [lindex [$net getITerms] 0]
    if {$it ne ""} { $it disconnect; $it connect $net }
}
global_route -end_incremental -grid_origin $grid_origin
detailed_route -droute_end_iter 24 -drc_report_iter_step 4 -output_drc drc.rpt -verbose 1
check_antennas -report_file antenna.rpt
write_db trial.odb
