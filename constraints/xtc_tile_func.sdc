# ============================================================================
# xtc_tile_func.sdc : tile constraints in functional mode
# ============================================================================

set core_period       7.500
set setup_uncertainty 0.225
source constraints/xtc_tile_clock.sdc

# Functional mode holds every clock gate and flop out of scan and keeps the
# re-timed reset in the tree.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/xtc_tile_ports.sdc
