source $::env(BANKSIA_FLOW)/clock_repair.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# tree and port registers on global-route parasitics
# Placement estimates missed the routed slew of the longest tree nets by up to 1.6 times, and a port register
# by 23 ps of arrival. Global routing is repeated after each round of changes, and the flow routes again
# afterwards.
# The placement estimate clears the record of changed nets, which the global-route estimate leaves, and
# without which the repairs stop with EST-0104.
proc route_and_estimate {} {
  detailed_placement
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

if {[split_far_registers 40 grt]} {
  route_and_estimate
}

# Routed slew came out up to 1.32 times this estimate on a long leaf net (lanes4_closure, 54 um on M6, 47.4 ps
# here and 62.8 ps routed), so the tree is held to 45 ps here for 60 ps routed.
repair_clock_slew 45 grt route_and_estimate
balance_port_registers 0.6 grt route_and_estimate
if {[remove_unloaded_clock_buffers grt]} {
  route_and_estimate
}
report_clock_skew

# no buffer removal in the repair that follows
# The flow's setup repair at global route removed a buffer that shared out a lane multiplier's operand, so one
# BUFx10 drove 106 loads. Its slew passed on the global-route estimate and reached 419 ps routed (run
# lanes4_tree_fix). Buffer removal does not apply the slew margin that buffering works to.
set ::env(SKIP_BUFFER_REMOVAL) 1

# repair on global-route parasitics, before the flow's own global route
# The flow's repair after its global route ends with an incremental route, which on this database ran for over
# 30 minutes without an end. The same repairs run here instead, each followed by a whole global route, and the
# flow routes the design again after this hook.
repair_design_helper
route_and_estimate
repair_timing_helper
route_and_estimate
