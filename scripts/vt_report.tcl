set database $::env(VT_ODB)
set slvt_max [expr {[info exists ::env(VT_SLVT_MAX)] ? $::env(VT_SLVT_MAX) : 25.0}]
set rvt_min [expr {[info exists ::env(VT_RVT_MIN)] ? $::env(VT_RVT_MIN) : 30.0}]
set failures {}

# leakage corners
define_corners SS TT
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $library
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner TT $library
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
set cells 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend failures "cell [$inst getName] ($name) has no Vt flavour"
  }
}
if {$cells == 0} {
  lappend failures "no standard cells in $database"
  set cells 1
}
foreach flavour {R L SL} {
  set share($flavour) [expr {100.0 * [dict get $counts $flavour] / $cells}]
  puts [format "vt %-4s %7d cells  %5.1f%%" ${flavour}VT [dict get $counts $flavour] $share($flavour)]
}
puts [format "vt standard cells %d" $cells]
if {$share(SL) > $slvt_max} {
  lappend failures [format "SLVT share %.1f%% is over %s%%" $share(SL) $slvt_max]
}
if {$share(R) < $rvt_min} {
  lappend failures [format "RVT share %.1f%% is under %s%%" $share(R) $rvt_min]
}

# core utilization, fill and decap aside
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
puts [format "utilization %.1f%% (%.1f um2 of cells, taps and macros in %.1f um2 of core)" \
  [expr {100.0 * $placed_area / $core_area}] $placed_area $core_area]

# leakage by corner
foreach {corner conditions} {SS "0.63 V, 100 C" TT "0.70 V, 25 C"} {
  report_power -corner $corner

  # totals, then sequential, combinational, clock, macro and pad, each as internal, switching, leakage, total
  set power [sta::design_power [sta::find_scene $corner]]
  set leakage [lindex $power 2]
  set macro_leakage [lindex $power 18]
  if {[llength $power] != 24 || ![string is double -strict $leakage] || ![string is double -strict $macro_leakage] || $leakage <= 0.0} {
    lappend failures "no leakage figure at $corner"
    continue
  }
  puts [format "leakage %s (%s) %.4f mW, standard cells %.4f mW, macros %.4f mW (typical view)" \
    $corner $conditions [expr {$leakage * 1e3}] [expr {($leakage - $macro_leakage) * 1e3}] [expr {$macro_leakage * 1e3}]]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  utl::error FLW 930 "Vt report of $database: [llength $failures] failures"
}
puts "Vt report of $database passed"
