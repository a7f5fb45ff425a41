# ============================================================================
# pdn.tcl : top power grid on Metal5 and TopMetal1
# ============================================================================

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# TopMetal1 straps are the block's supply pins; the chip feeds them from its
# TopMetal2 straps. TopMetal2 itself is not used here.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1

# Metal4 and TopMetal1 pairs repeat twelve times per tile pitch, placed so
# that one pair runs down the middle of every channel between tiles. Rows in
# a channel are then fed like any others, and the TopMetal1 straps cross
# every tile at the same places. Metal5 is kept light, because it also
# carries the long horizontal buses.
source $::env(XTC_TOP_FLOW)/plan.tcl
set strap_pitch  [expr {$plan::tile_pitch / 12.0}]
set strap_offset [expr {fmod([plan::channel_centre 0] - 3.10, $strap_pitch)}]

add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4    -width 1.20 -spacing 5.00 -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_stripe -grid top -layer Metal5    -width 1.80 -pitch 75.60 -offset 20.00
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -spacing 4.00 -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# ============================================================================
# SRAMs
# ============================================================================
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Metal5
# stripes cross them every 18.9 um, so both the 38.8 um periphery part of
# VDD! and the array part of VDDARRAY! get vias, and TopMetal1 lands on the
# stripes.
define_pdn_grid -name sram -macro -grid_over_boundary \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -spacing 2.00 -pitch 18.90 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ============================================================================
# Tiles
# ============================================================================
# Each tile's supply pins are its Metal5 straps; the top's TopMetal1 straps
# cross the tile and drop onto them.
define_pdn_grid -name tile -macro -grid_over_boundary -cells xtc_tile
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
