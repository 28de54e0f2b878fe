source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string match 5_1_grt* $stage]} {
  # the routes saved with the database give the wire lengths
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# cells by threshold voltage, taps and fill aside
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
puts "cells at $stage: $cells"
dict for {flavour count} $counts {
  puts [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area

# setup at the slow corner, hold at both
foreach corner {WC BC} {
  puts "corner $corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}
report_tns
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner WC -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner BC -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
