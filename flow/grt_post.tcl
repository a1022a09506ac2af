# ------------------------------------------------------------------
# grt_post.tcl
# Repair after global routing: design limits and setup, not hold
# ------------------------------------------------------------------

# The flow's own repair at this step is off (SKIP_INCREMENTAL_REPAIR in
# config.mk), since global routing's estimate of the clock nets is far from
# the routed tree: R19's tree read 106 ps of spread there against 71 ps
# extracted, and the repair put in 7,165 hold buffers against that picture.
# Wires estimated from global routing are still the best guide to setup,
# which lost 110 ps against placement there, so limits and setup are
# repaired as the flow would, and hold is left to the repair on extracted
# wires after detailed routing.

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The flow wrote the guides before this hook: write them again for the
# detailed router.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
