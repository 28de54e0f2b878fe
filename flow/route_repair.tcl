source $::env(BANKSIA_FLOW)/clock_repair.tcl

# timing on the routed wires
# Global-route parasitics left misses that only the routed wires showed: hold at the register files' write data
# moved by 7 ps and a tree net's slew by 1.6 times. The routed block is extracted here and its setup, hold and
# tree-net slew are reported before the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

proc clock_slew_misses {limit} {
  set misses 0
  foreach entry [clock_tree_drivers] {
    if {[load_slew [lindex $entry 1]] > $limit} {
      incr misses
    }
  }
  return $misses
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_misses [clock_slew_misses 55]
puts [format "route repair: setup %.1f ps, hold %.1f ps, %d tree nets over 55 ps" $setup $hold $slew_misses]
report_checks -path_delay min -group_path_count 3 -digits 1
# No repair is made here. In run lanes4_closure_dev this stage resized three cells against a hold miss of 27 ps
# at SS in its own extraction (sign-off then read +33 ps there), and routing the touched nets again in this
# session left 13,905 minimum-area faults and wires missing from the GDS. A miss is left to sign-off.
if {$setup < 0 || $hold < 0} {
  utl::warn FLW 940 [format "route repair: setup %.1f ps, hold %.1f ps after routing, left to sign-off" $setup $hold]
}
