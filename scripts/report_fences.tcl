# ============================================================================
# report_fences.tcl : where the top's register fences landed
# ============================================================================
#
# openroad -no_init -exit scripts/report_fences.tcl, with XTC_ODB set to a
# placed or routed top. For each fence: its registers, their extent, and
# the Manhattan distance from each register to the macro pins on its nets.
# The fences hold for global placement only, so they are read from the
# block's properties that regions.tcl writes. Exits 1 when a fence is
# missing and lists the registers outside their fence.

set fences {cap_tile0 cap_tile1 cap_tile2 cap_tile3 cap_tile4 cap_tile5 cap_sram0 cap_sram1
            access gain_port0 gain_port1 gain_port2 gain_port3 gain_port4 gain_port5 tone_input}

read_db $::env(XTC_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { return [expr {$value / double($::dbu)}] }

puts [format "%-11s %5s  %-33s %9s %9s  %s" fence flops "extent (um)" "pin mean" "pin max" "outside fence"]
foreach name $fences {
    set property [odb::dbStringProperty_find $block "fence:$name"]
    if {$property eq "NULL"} {
        puts "FAIL  fence $name is missing"
        incr failures
        continue
    }
    set lines [split [$property getValue] "\n"]
    set boxes [split [lindex $lines 0] ,]
    set insts {}
    foreach inst_name [lrange $lines 1 end] {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} { lappend insts $inst }
    }
    set xs {}
    set ys {}
    set distances {}
    set outside 0
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        set inside 0
        foreach fence_box $boxes {
            lassign $fence_box west south east north
            if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $south && [$box yMax] <= $north} { set inside 1 }
        }
        if {!$inside} { incr outside }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
            foreach other [$net getITerms] {
                if {![[[$other getInst] getMaster] isBlock]} continue
                set pin [$other getBBox]
                lappend distances [um [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]]
            }
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set extent [format "%.0f..%.0f x %.0f..%.0f" [um [lindex $xs 0]] [um [lindex $xs end]] [um [lindex $ys 0]] [um [lindex $ys end]]]
    if {[llength $distances]} {
        set sum 0.0
        foreach distance $distances { set sum [expr {$sum + $distance}] }
        set mean [format %.0f [expr {$sum / [llength $distances]}]]
        set max  [format %.0f [tcl::mathfunc::max {*}$distances]]
    } else {
        set mean --
        set max  --
    }
    puts [format "%-11s %5d  %-33s %9s %9s  %d outside" $name [llength $insts] $extent $mean $max $outside]
}
if {$failures} { puts "report_fences: $failures failures"; exit 1 }
puts "report_fences: every fence present"
