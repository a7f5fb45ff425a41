# ============================================================================
# xtc_top_func.sdc : top constraints in functional mode
# ============================================================================

set core_period        7.500
set core_uncertainty   0.225
set fabric_period      15.000
set fabric_uncertainty 0.450
source constraints/xtc_top_clocks.sdc

# Functional mode holds every clock gate and flop out of scan and keeps the
# synchronized resets in their trees.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/xtc_top_ports.sdc
