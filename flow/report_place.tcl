source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(BANKSIA_MODE)
if {$mode eq "func"} {
  read_sdc $::env(BANKSIA_FUNC_SDC)
} else {
  read_sdc $::env(BANKSIA_SHIFT_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells by threshold voltage, taps, spares and macros aside
set counts [dict create R 0 L 0 SL 0]
set cells 0
set spares 0
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts "placed cells: $cells, spare cells: $spares ([format %.1f $spare_area] um2)"
dict for {flavour count} $counts {
  puts [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# utilization, synthesized and placed
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
puts [format "utilization: synthesized %.1f%%, placed %.1f%% with spares %.1f%% (core %.1f um2)" \
  [expr {100.0 * $synth_area / $core_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}] $core_area]
report_design_area

# setup at the slow corner, hold at both
puts "mode $mode"
foreach corner {WC BC} {
  puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
set launch [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend launch $port
  }
}
set worst [lindex [find_timing_paths -from $launch -path_delay max -corner WC -sort_by_slack] 0]
puts [format "paths not launched at scan_en: setup WNS %.1f ps" [get_property $worst slack]]
report_checks -path_delay max -corner WC -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner WC -path_group core_clk -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner BC -group_path_count 5 -format end

# register-file paths, read before routing
source $::env(BANKSIA_FLOW)/macro_paths.tcl
set report [open $::env(REPORTS_DIR)/3_place_macro_paths_$mode.rpt w]
puts $report [join $macro_lines "\n"]
close $report

# placed DEF for the layout picture
if {$mode eq "func"} {
  write_def $::env(RESULTS_DIR)/3_place.def
}
