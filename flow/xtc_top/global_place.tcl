# ============================================================================
# global_place.tcl : scan chains and closed channels after placement
# ============================================================================

source $::env(XTC_TOP_FLOW)/scan_chains.tcl
source $::env(XTC_TOP_FLOW)/channels.tcl
