source $::env(BANKSIA_FLOW)/clock_repair.tcl

# timing on the routed wires
# Global-route parasitics left misses that only the routed wires showed: hold at the register files' write data
# moved by 7 ps and a tree net's slew by 1.6 times. The routed block is extracted here, and a miss is repaired
# in place, and its nets are routed again in this session, as the flow does after an antenna repair. With
# nothing to repair the database is left as it is. A tree net over 55 ps is only reported here, and the clock
# report fails on it.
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
if {$setup >= 0 && $hold >= 0} {
  puts "route repair: nothing to repair"
  return
}

# cells before the repair, to find the nets whose pins move
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental -allow_congestion -congestion_iterations 30
repair_timing -setup_margin 0 -hold_margin 3
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 30

# every net of a new, moved or resized cell is routed again
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
dict for {net flag} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [dict size $touched] nets routed again"
detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "route repair: after, setup %.1f ps, hold %.1f ps, %d tree nets over 55 ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [clock_slew_misses 55]]
