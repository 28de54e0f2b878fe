source $::env(BANKSIA_FLOW)/scenes.tcl
set stage $::env(REPORT_STAGE)
set parasitics $::env(RESULTS_DIR)/$stage.spef
if {![file exists $parasitics]} {
  set parasitics [expr {[string match 5_1_grt* $stage] ? "global_routing" : "placement"}]
}
load_scenes $::env(RESULTS_DIR)/$stage.odb {SS FF} $parasitics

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

# setup at SS, hold at SS and FF, each mode
set setup [scene_slacks max]
set hold [scene_slacks min]
foreach scene [scene_names] {
  puts [format "%-9s setup WNS %8.1f ps, hold WNS %6.1f ps" $scene [dict get $setup $scene] [dict get $hold $scene]]
}
foreach mode {func shift} {
  report_checks -path_delay max -scenes ${mode}_SS -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes [list ${mode}_SS ${mode}_FF] -group_path_count 5 -format end
}
report_checks -path_delay max -scenes func_SS -fields {fanout cap slew} -digits 1
