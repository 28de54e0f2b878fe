source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# cells by threshold voltage, taps and macros aside
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
puts "placed cells: $cells"
dict for {flavour count} $counts {
  puts [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_design_area

# setup at the slow corner, hold at both
foreach corner {WC BC} {
  puts "corner $corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}
report_tns
report_checks -path_delay max -corner WC -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner WC -path_group core_clk -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner BC -group_path_count 5 -format end

# placed DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
