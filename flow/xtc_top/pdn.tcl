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

# The Metal1 rails run parallel to Metal5, so they drop straight from the
# TopMetal1 straps. The grid repairs the channels between tiles, which no
# strap of the regular pitch may cross.
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 \
    -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 TopMetal1}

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
