# ============================================================================
# regions.tcl : tone bus clone registers over their tile pairs
# ============================================================================

# Clone k drives tiles 2k and 2k+1, so its registers belong over the channel
# between them. Left free, placement pulled all three clones to the input
# registers at the centre, and each clone's 288 wires then crossed the band
# twice. Each clone is fenced within 250 um of its channel in the lower
# part of the logic band, next to its tiles' pins; placement honours fences
# (exclusive regions with a group), not plain inclusive regions. Fenced over
# the whole band within 150 um, clone 1 sat among the input registers under
# the centre gap, and global route kept about 250 overflow there, where the
# feeds to clones 0 and 2 and clone 1's own fan-out leave side by side.
set clone_reach  250.0
set clone_height 150.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

for {set clone 0} {$clone < 3} {incr clone} {
    set middle [plan::channel_centre [expr {2 * $clone}]]
    set region [odb::dbRegion_create $block "clone$clone"]
    $region setRegionType EXCLUSIVE
    # on the site and row grid, or legalization leaves edge cells half outside
    set west [plan::snap [expr {$middle - $clone_reach}] $plan::site]
    set east [plan::snap [expr {$middle + $clone_reach}] $plan::site]
    set low  [plan::snap_up [expr {$plan::tile_top + $plan::pin_strip}] $plan::row]
    set high [plan::snap [expr {$plan::tile_top + $clone_height}] $plan::row]
    odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($high * $dbu)}]

    set group [odb::dbGroup_create $region "clone$clone"]
    set members 0
    foreach inst [$block getInsts] {
        if {![string match "u_clone$clone.*" [$inst getName]]} continue
        if {![[$inst getMaster] isSequential]} continue
        $group addInst $inst
        incr members
    }
    if {$members != 288} {
        utl::error FLW 912 "Clone $clone has $members registers, expected 288"
    }
    utl::report [format "clone %d: %d registers within %.0f um of channel %d/%d" \
        $clone $members $clone_reach [expr {2 * $clone}] [expr {2 * $clone + 1}]]
}

# ============================================================================
# Port register fences
# ============================================================================
# Left free, the placer spread the registers of each SRAM port over up to
# 3,250 um of the band and gathered every tile's capture registers over
# tiles 3 and 4, so long wires ended at the SRAM pins (slew up to 1.1 ns)
# and at the capture selects. Each group is fenced at the pins it serves
# for global placement, and global_place.tcl lifts these fences again.

# Exclusive region of the registers whose names start with one of the
# prefixes, over boxes given in um as {west south east north}. The boxes
# must not overlap, or detailed placement rejects the cells in the overlap.
proc ::fence_registers {name boxes prefixes} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set capacity 0.0
    foreach box $boxes {
        lassign $box west south east north
        set west  [plan::snap $west $plan::site]
        set east  [plan::snap $east $plan::site]
        set south [plan::snap_up $south $plan::row]
        set north [plan::snap $north $plan::row]
        odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
            [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
        set capacity [expr {$capacity + ($east - $west) * ($north - $south)}]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set members 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[$inst getGroup] ne "NULL"} continue
        set inst_name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $group addInst $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        utl::error FLW 913 "Fence $name holds no register"
    }
    odb::dbStringProperty_create $block "fence:$name" [join [concat \
        [list [join [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }] ,]] \
        [lmap inst [$group getInsts] { $inst getName }]] "\n"]
    utl::report [format "fence %-12s %4d registers, %7.0f um2 in %7.0f um2 (%.0f%%)" \
        $name $members $area $capacity [expr {100.0 * $area / $capacity}]]
    return [list $name $boxes]
}

# x extent of the clone fences, which the capture fences must clear
set clone_spans {}
for {set clone 0} {$clone < 3} {incr clone} {
    set middle [plan::channel_centre [expr {2 * $clone}]]
    lappend clone_spans [list [expr {$middle - $clone_reach}] [expr {$middle + $clone_reach}]]
}
set clone_top [expr {$plan::tile_top + $clone_height}]

# capture registers of each tile above its cap_data pins, or above the
# clone fence where that covers them
set capture_boxes  {}
set capture_width  320.0
set capture_height 45.36
dict for {line tile} [macros_by_master $plan::tile_master $plan::lines] {
    set sum 0.0
    set count 0
    foreach iterm [$tile getITerms] {
        if {![string match cap_data* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        incr count
    }
    if {$count != 28} {
        utl::error FLW 914 "u_tile$line has $count cap_data pins, expected 28"
    }
    set west  [expr {$sum / $count - $capture_width / 2.0}]
    set east  [expr {$west + $capture_width}]
    set south [expr {$plan::tile_top + $plan::pin_strip}]
    foreach span $clone_spans {
        if {$east > [lindex $span 0] && $west < [lindex $span 1]} {
            set south [expr {$clone_top + $plan::row}]
        }
    }
    set west [expr {max($west, $plan::tile_left)}]
    set east [expr {min($east, $plan::die_width - $plan::tile_left)}]
    lappend capture_boxes [list $west $south $east [expr {$south + $capture_height}]]
    fence_registers "cap_tile$line" [list [lindex $capture_boxes end]] \
        [list "u_capture.g_tile\\\[$line\\\]."]
}

# capture SRAM port registers under the SRAM pins
set port_height 37.8
foreach number {0 1} side {a b} {
    set west  [lindex $plan::capture_x $number]
    set east  [expr {$west + [lindex $plan::capture_size 0]}]
    set north [expr {$plan::capture_y - $plan::pin_strip}]
    fence_registers "cap_sram$number" [list [list $west [expr {$north - $port_height}] $east $north]] \
        [list "u_capture.data_$side" "u_capture.read_data_$side" "u_capture.sram_${side}_"]
}

# AXI slave and crossings straight under the AXI pins of gap 0/1, so the
# bus drops down the gap into its registers and turns along no SRAM edge.
# The fence ends above the capture registers of tile 0. The core access,
# which drives and reads all six gain ports, stands at the centre with the
# set loader (below).
set band_south   [expr {$plan::tile_top + $plan::logic_band}]
set gain_north   [expr {$plan::gain_y - $plan::pin_strip}]
set axi_reach    165.0
set axi_depth    120.0
lassign [plan::gap 0] axi_west axi_east
set axi_left  [expr {($axi_west + $axi_east) / 2.0 - $axi_reach}]
set axi_right [expr {($axi_west + $axi_east) / 2.0 + $axi_reach}]
fence_registers axi [list [list $axi_left [expr {$band_south - $axi_depth}] $axi_right $band_south]] \
    {u_read_crossing. u_write_crossing. u_axi_slave.}

# gain SRAM port registers under the SRAM pins, clear of the tone input
# fence beside gap 2/3
set tone_reach 60.0
set gain_south $band_south
for {set line 0} {$line < $plan::lines} {incr line} {
    set west [lindex $plan::gain_x $line]
    set east [expr {$west + [lindex $plan::gain_size 0]}]
    if {$line == 2} { set east [expr {[lindex [plan::gap 2] 0] - $tone_reach}] }
    if {$line == 3} { set west [expr {[lindex [plan::gap 2] 1] + $tone_reach}] }
    fence_registers "gain_port$line" [list [list $west $gain_south $east $gain_north]] [list "u_gain_port$line."]
}

# Tone input registers R1 in the centre gap under the tone bus pins, in
# the port band beside it, and in a shallow strip of the logic band below.
# Reaching 122 um down, R1 stood over tile 2's capture registers and clone
# 1's top rows, where the band held 76% of cells in top_fp5.
lassign [plan::gap 2] gap_west gap_east
set tone_south [expr {$band_south - 25.0}]
fence_registers tone_input [list \
    [list $gap_west $gain_north $gap_east [expr {$plan::gain_y + [lindex $plan::gain_size 1]}]] \
    [list [expr {$gap_west - $tone_reach}] $band_south [expr {$gap_east + $tone_reach}] $gain_north] \
    [list $gap_west $tone_south $gap_east $band_south]] \
    {u_tone_input.}

# ============================================================================
# Set loader fences
# ============================================================================
# Left free, the placer put the set loader about 3.5 mm from gain SRAM 5,
# and its loads of gain ports 2 to 5 crossed the port band of gain SRAM 1.
# The set register of each line stands in a strip under its gain port, so
# that each 64-bit feed runs straight down from the port to its tile, and
# the loader's control beside the tone input registers, from where its
# load address reaches every port.
set set_depth 24.0
set set_south [expr {$band_south - $set_depth}]
for {set line 0} {$line < $plan::lines} {incr line} {
    set west [lindex $plan::gain_x $line]
    set east [expr {$west + [lindex $plan::gain_size 0]}]
    if {$line == 2} { set east [expr {$gap_west - $tone_reach}] }
    if {$line == 3} { set west [expr {$gap_east + $tone_reach}] }
    set boxes {}
    foreach span [list [list $west [expr {min($east, $axi_left)}]] [list [expr {max($west, $axi_right)}] $east]] {
        lassign $span low high
        if {$high - $low > 20.0} { lappend boxes [list $low $set_south $high $band_south] }
    }
    set first [expr {64 * $line}]
    set prefixes [list "u_set_loader.g_tile\\\[$line\\\]."]
    for {set bit $first} {$bit < $first + 64} {incr bit} {
        lappend prefixes "u_set_loader.set_data\\\[$bit\\\]"
    }
    fence_registers "set_line$line" $boxes $prefixes
}

set control_width 220.0
set control_depth 60.0
fence_registers set_control [list [list [expr {$gap_west - $tone_reach - $control_width}] \
    [expr {$set_south - $control_depth}] [expr {$gap_west - $tone_reach}] $set_south]] \
    {u_set_loader.}

# Core access beside the tone input registers, opposite the set loader's
# control: in the access fence under gap 0/1 its paths to gain port 5 ran
# 4 mm and missed setup by 3.9 ns after placement repair.
fence_registers access [list [list [expr {$gap_east + $tone_reach}] [expr {$set_south - $control_depth}] \
    [expr {$gap_east + $tone_reach + $control_width}] $set_south]] \
    {u_core_access.}
