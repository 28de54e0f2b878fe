source $::env(BANKSIA_FLOW)/scenes.tcl
set out $::env(HOLD_DIR)
file mkdir $out/reports
set floor $::env(HOLD_FLOOR_PS)
set target $::env(HOLD_TARGET_PS)
set guard $::env(SETUP_GUARD_PS)
set stage_delay $::env(HOLD_STAGE_DELAY_PS)
set stage_gain $::env(HOLD_STAGE_GAIN_PS)

load_scenes $::env(HOLD_ODB) {SS FF} $::env(HOLD_SPEF)
puts "hold plan: setup [scene_slacks max]"
puts "hold plan: hold [scene_slacks min]"

# worst setup at a pin in each mode at SS, in ps, or none where the mode times no path to it
proc setup_at {pin} {
  set slacks [dict create]
  foreach mode {func shift} {
    set worst none
    foreach end [find_timing_paths -path_delay max -scenes ${mode}_SS -to [sta::find_pin $pin] -group_path_count 1] {
      set worst [get_property $end slack]
    }
    dict set slacks $mode $worst
  }
  return $slacks
}

# endpoints short of the target in any scene, with the setup room for their delay stages in each mode
# A stage gains its delay at FF and costs about three times as much at SS, so the stages that the miss needs
# go in only where every mode keeps the setup guard after them.
set misses [endpoints_below $target min [scene_names]]
set plan [open $out/reports/hold_plan.tsv w]
puts $plan "endpoint\thold_ps\tmodes\tscenes\tstartpoint\tsetup_func_ps\tsetup_shift_ps\tstage\tstages"
set counts [dict create]
set blocked {}
set kept {}
dict for {pin fields} $misses {
  set scenes [dict get $fields scenes]
  set modes [join [lsort -unique [lmap scene $scenes {lindex [split $scene _] 0}]] +]
  dict incr counts $modes
  set setup [setup_at $pin]
  set stage endpoint
  if {[[sta::find_pin [dict get $fields start]] is_top_level_port]} {
    set stage port
  }
  set count [expr {int(ceil(($target - [dict get $fields slack]) / $stage_gain))}]
  dict for {mode slack} $setup {
    if {$stage ne "none" && $slack ne "none" && $slack - $count * $stage_delay < $guard} {
      set line [format "%s: hold %.2f ps (%s) needs %d stages, setup in %s %.2f ps" $pin \
        [dict get $fields slack] $modes $count $mode $slack]
      if {[dict get $fields slack] >= $floor} {
        lappend kept $line
      } else {
        lappend blocked $line
      }
      set stage none
    }
  }
  puts $plan [join [list $pin [format %.3f [dict get $fields slack]] $modes [join $scenes ,] [dict get $fields start] \
    [dict get $setup func] [dict get $setup shift] $stage $count] \t]
}
close $plan

puts "hold plan: [dict size $misses] endpoints below $target ps, by mode: $counts"
foreach line $kept {
  puts "  kept above the floor: $line"
}
foreach line [lrange $blocked 0 19] {
  puts "  no room: $line"
}
if {[llength $blocked]} {
  utl::error FLW 971 "[llength $blocked] hold endpoints have no setup room for a delay stage in some mode"
}
