# ============================================================================
# post_global_route.tcl : second timing repair on rerouted nets
# ============================================================================

# The flow's repair sees nets routed before its own changes; the reroute
# after them lengthened the worst stage-4 paths by 0.5 ns. A second round
# repairs on the final global routes.
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
