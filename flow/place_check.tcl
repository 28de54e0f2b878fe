source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]

set mode $::env(BANKSIA_MODE)
set failures {}
set block [ord::get_db_block]

# constraints as written for the mode
# Every STA warning raised while they are read fails the check, so a name that matches nothing does too.
if {$mode eq "func"} {
  set sdc $::env(SDC_FILE)
} else {
  set sdc $::env(BANKSIA_SHIFT_SDC)
}
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA|ERROR} $line]} {
    lappend failures "$sdc: $line"
  }
}

# unconstrained endpoints
# The shift mode is left out. OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
# so every gated register would read as unclocked there.
if {$mode eq "func" && ![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained or unclocked paths"
}

# macros placed legally
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# every supply pin on a supply net, and every supply net joined to its block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} result] || !$result} {
      lappend failures "power grid check of [$net getName] failed"
    }
  }
}

# placed timing at SS
# The mode's own constraints carry the memory model, the 5% OCV and the uncertainty. Clocks are still ideal,
# and the scan flops still feed themselves, since the chains are stitched before the clock trees.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_3_place_timing_$mode.rpt w]
puts $report [format "placed timing, %s mode, SS: setup WNS %.1f ps, TNS %.1f ps" $mode \
  [sta::worst_slack -corner WC -max] [sta::total_negative_slack -corner WC -max]]
# scan_en still reaches every SE pin as one unbuffered net, so the shift mode is also read without it
set launch [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend launch $port
  }
}
set worst [lindex [find_timing_paths -from $launch -path_delay max -corner WC -sort_by_slack] 0]
puts $report [format "paths not launched at scan_en: setup WNS %.1f ps" [get_property $worst slack]]
puts $report [format "hold at FF before the clock trees: WNS %.1f ps" [sta::worst_slack -corner BC -min]]
puts $report ""
source $::env(BANKSIA_FLOW)/macro_paths.tcl
puts $report [join $macro_lines "\n"]
close $report
report_checks -path_delay max -corner WC -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner WC -fields {fanout cap slew} -digits 1

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  utl::error FLW 910 "placement check in $mode mode: [llength $failures] failures"
}
puts "placement check in $mode mode passed: [llength $macros] macros, constraints from $sdc"
