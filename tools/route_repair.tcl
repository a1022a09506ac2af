# ------------------------------------------------------------------
# route_repair.tcl
# Timing repair on extracted wires after detailed routing
# ------------------------------------------------------------------
#
# Sourced by the flow after detailed routing (POST_DETAIL_ROUTE_TCL, set
# from PNR_ROUTE_HOOK in tools.mk). repair_routed_timing is the router's own
# command: it extracts, repairs setup, hold and limits, routes the changes
# again and undoes a round that made things worse.

set_propagated_clock [all_clocks]

# With CLOCK_TRIM_EARLY set (ps), the routed tree's early leaves, and with
# CLOCK_TRIM_LATE its late ones, are trimmed first (flow/clock_trim.tcl),
# and the touched nets routed again with the flow's own router arguments.
if {[info exists ::env(CLOCK_TRIM_EARLY)] && $::env(CLOCK_TRIM_EARLY) ne ""} {
  source $::env(CLOCK_TRIM_SCRIPT)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set late_limit [expr {[info exists ::env(CLOCK_TRIM_LATE)] ? $::env(CLOCK_TRIM_LATE) : ""}]
  clock_trim $::env(CLOCK_TRIM_EARLY) $late_limit $::all_args
}

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -rounds 3

report_worst_slack -max
report_worst_slack -min
