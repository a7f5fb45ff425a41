# ============================================================================
# pdn.tcl : tile power grid with Metal5 supply pins
# ============================================================================

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The Metal5 straps are the tile's supply pins; the top's TopMetal1 straps
# cross the tile and land on them. TopMetal1 and TopMetal2 stay empty here.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

# rails and straps
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.20 -pitch 50.40 -offset 12.00 \
    -extend_to_boundary
add_pdn_stripe -grid tile -layer Metal5 -width 3.00 -pitch 37.80 -offset 9.00 \
    -extend_to_boundary

# vias
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
