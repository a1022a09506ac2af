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

# The routed tree's arrivals are brought together first, on extracted wires
# (CLOCK_BALANCE_TCL, set by mk/flow.mk), so that the repair mends hold and
# setup against the arrivals that step leaves.
if {![info exists ::env(CLOCK_BALANCE_TCL)] || ![file readable $::env(CLOCK_BALANCE_TCL)]} {
  error "route_repair: CLOCK_BALANCE_TCL is not given or cannot be read"
}
source $::env(CLOCK_BALANCE_TCL)

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -rounds 3

report_worst_slack -max
report_worst_slack -min
