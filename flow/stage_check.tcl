source $::env(BANKSIA_FLOW)/scenes.tcl
set stage $::env(STAGE_CHECK_NAME)
set ceiling 0.95
set report_file $::env(REPORTS_DIR)/${stage}_limits.rpt
file mkdir $::env(REPORTS_DIR)

load_scenes $::env(STAGE_CHECK_ODB) {SS TT FF} $::env(STAGE_CHECK_PARASITICS)

set misses {}
set report [open $report_file w]
puts $report "$stage: [file tail $::env(STAGE_CHECK_ODB)], parasitics [file tail $::env(STAGE_CHECK_PARASITICS)]"
puts $report "data pins against 95% of their slew and capacitance limits, both modes"
puts $report [format "%-6s %-16s %7s %7s  %-16s %7s %7s  %s" corner check value limit "" share "" pin]

# worst data pin at each corner, over both modes
foreach corner {SS TT FF} {
  foreach check {max_slew max_capacitance} {
    set worst {}
    foreach mode {func shift} {
      set shares [limit_shares $check ${mode}_$corner]
      if {[llength $shares] && (![llength $worst] || [lindex $shares 0 1] > [lindex $worst 1])} {
        set worst [concat [lindex $shares 0] $mode]
      }
      set over 0
      foreach entry $shares {
        if {[lindex $entry 1] <= $ceiling} {
          break
        }
        incr over
      }
      if {$over} {
        lassign [lindex $shares 0] name share value limit
        lappend misses [format "%s %s %s: %d data pins above 95%%, worst %s %.1f of %.1f (%.1f%%)" $mode $corner \
          $check $over $name $value $limit [expr {100 * $share}]]
      }
    }
    lassign $worst name share value limit mode
    puts $report [format "%-6s %-16s %7.2f %7.2f  %-16s %6.1f%%  %s (%s)" $corner $check $value $limit "" \
      [expr {100 * $share}] $name $mode]
  }
}

# worst slack of each scene, in ps
puts $report ""
puts $report [format "%-10s %10s %10s" scene setup hold]
set setup [scene_slacks max]
set hold [scene_slacks min]
foreach scene [scene_names] {
  puts $report [format "%-10s %10.2f %10.2f" $scene [dict get $setup $scene] [dict get $hold $scene]]
  if {[info exists ::env(STAGE_CHECK_HOLD_FLOOR_PS)] && $::env(STAGE_CHECK_HOLD_FLOOR_PS) ne ""
      && ![string match *_TT $scene] && [dict get $hold $scene] < $::env(STAGE_CHECK_HOLD_FLOOR_PS)} {
    lappend misses [format "%s hold %.2f ps below %s ps" $scene [dict get $hold $scene] $::env(STAGE_CHECK_HOLD_FLOOR_PS)]
  }
}
foreach line $misses {
  puts $report "FAIL $line"
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel
# The stages before the repair of the routed database only report, because that repair and the hold stage
# fix what they leave. The databases that sign-off reads are held to the ceilings.
if {[llength $misses] && [info exists ::env(STAGE_CHECK_REPORT_ONLY)] && $::env(STAGE_CHECK_REPORT_ONLY)} {
  puts "$stage: [llength $misses] misses reported, first: [lindex $misses 0]"
} elseif {[llength $misses]} {
  utl::error FLW 970 "$stage: [llength $misses] misses, first: [lindex $misses 0]"
}
