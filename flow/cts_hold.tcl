source $::env(BANKSIA_FLOW)/scenes.tcl
set started [clock seconds]

# hold in both modes before routing
# The flow's own repairs at the clock tree and global route see the functional mode alone, because adding the
# shift mode's scenes inside a flow session crashed the timer. In rev2_dev the routed shift mode then read
# -38.5 ps of hold at SS on 162 endpoints, and the post-route stage that mended them stopped three times with
# DRT-1231 in its incremental route. The shift mode's own misses are the scan_en port's paths to the scan
# enables behind the lanes' gated trees (-84.5 ps at SS on this estimate). This session loads both modes on the
# tree's placement estimate and repairs hold there, so the route starts with the buffers in place.
# The repair keeps the flow's 15 ps margin. At 25 ps it added 4,965 delay buffers for functional endpoints
# between 7.5 and 25 ps, and global routing then ended with 572 overflows.
load_scenes $::env(CTS_HOLD_ODB) {SS FF} placement
set_dont_use $::env(DONT_USE_CELLS)
puts "clock tree hold: setup [scene_slacks max]"
puts "clock tree hold: hold [scene_slacks min]"

set before [llength [[ord::get_db_block] getInsts]]
repair_hold_guarded {func_SS shift_SS} {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "clock tree hold: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"
puts "clock tree hold: setup [scene_slacks max]"
puts "clock tree hold: hold [scene_slacks min]"

write_db $::env(CTS_HOLD_OUT)
puts "clock tree hold took [expr {[clock seconds] - $started}] s"
