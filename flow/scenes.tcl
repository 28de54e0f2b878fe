set ::corner_libraries [dict create \
  SS [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  FF [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
set ::mode_constraints [dict create func $::env(BANKSIA_FUNC_SDC) shift $::env(BANKSIA_SHIFT_SDC)]

# both modes at the given corners, as scenes MODE_CORNER, in a new session
# Scenes of one corner share one set of parasitics, read under a name of its own for each corner. With one
# name for SS and FF, the FF scenes read 9.50 ps of hold and 75.6 ps of slew where a session of FF alone
# (and sign-off) read 11.88 and 307.9 ps on release 1.1.
# parasitics is a SPEF file, or placement or global_routing for the flow's own estimates.
proc load_scenes {database corners parasitics} {
  set files {}
  foreach corner $corners {
    lappend files {*}[dict get $::corner_libraries $corner]
  }
  foreach library [lsort -unique $files] {
    read_liberty $library
  }
  read_db $database

  set spef_option {}
  foreach corner $corners {
    if {[file exists $parasitics]} {
      read_spef -name parasitics_$corner $parasitics
      dict set spef_option $corner [list -spef parasitics_$corner]
    } else {
      dict set spef_option $corner {}
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner] \
        {*}[dict get $spef_option $corner]
    }
  }
  read_mode_constraints [dict create func func_[lindex $corners 0] shift shift_[lindex $corners 0]]

  if {![file exists $parasitics]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -$parasitics
  }
}

# each mode's SDC into its own scenes, given a scene of each mode
# set_mode does not switch to a mode that exists, so a scene of the mode is made the command scene. The
# port-delay helper that the SDC sources records ports for the whole session, and would refuse the second
# mode's delays on the same ports, so its record is cleared between modes.
proc read_mode_constraints {mode_scenes} {
  set ::clock_tree_built 1
  dict for {mode scene} $mode_scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    read_sdc [dict get $::mode_constraints $mode]
    set_propagated_clock [all_clocks]
  }
  sta::set_cmd_scene [sta::find_scene [dict get $mode_scenes func]]
}

proc scene_names {} {
  return [sta::scenes]
}

# worst slack of each endpoint at or below a bound in any of the scenes, in ps, with the scenes that reach it
proc endpoints_below {bound side scenes} {
  set found [dict create]
  foreach name $scenes {
    set scene [sta::find_scene $name]
    foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $bound \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      set reached [expr {[dict exists $found $pin] ? [dict get $found $pin scenes] : {}}]
      if {![dict exists $found $pin] || $slack < [dict get $found $pin slack]} {
        dict set found $pin slack $slack
        dict set found $pin start [get_full_name [get_property $end startpoint]]
      }
      dict set found $pin scenes [concat $reached $name]
    }
  }
  return $found
}

# worst slack at each scene, in ps
proc scene_slacks {side} {
  set slacks [dict create]
  foreach name [scene_names] {
    dict set slacks $name [expr {[sta::worst_slack_scene [sta::find_scene $name] $side] * 1e12}]
  }
  return $slacks
}

# both modes in a flow session, as scenes func_WC, func_BC, shift_WC and shift_BC
# The first set_mode of a session renames the mode that holds the flow's own scenes (WC and BC), which then
# timed nothing, even with the functional SDC read again, so every scene is defined anew. The new scenes get
# wire estimates before the constraints are read, because the port-delay helper that the SDC sources times the
# design, and a scene without parasitics crashed the timer there.
proc add_mode_scenes {estimate} {
  set corners [sta::scenes]
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }

  # The wire estimates keep one entry for each scene that existed when they were set, and estimate_parasitics
  # aborted on the new scenes until they were set again.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  {*}$estimate
  read_mode_constraints [dict create func func_[lindex $corners 0] shift shift_[lindex $corners 0]]
}

# data pins by their share of the slew or capacitance limit at one scene, {pin share value limit}, largest first
# The timer lists every pin by slack, which does not rank pins whose limits differ, so all of them are read.
# Clock pins are left out: the tree has its own 60 ps limit and its own report.
proc limit_shares {check scene {net ""}} {
  set report [file join $::env(RESULTS_DIR) limits_${check}_$scene.rpt]
  set options [list -$check -scenes $scene -max_count 10000000 -format end]
  if {$net ne ""} {
    lappend options -net $net
  }
  report_check_types {*}$options > $report
  set shares {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((?:MET|VIOLATED)\)} $line -> name limit value]} {
      continue
    }
    if {$limit <= 0 || [sta::is_clock [sta::find_pin $name]]} {
      continue
    }
    lappend shares [list $name [expr {$value / $limit}] $value $limit]
  }
  close $channel
  file delete $report
  return [lsort -real -decreasing -index 1 $shares]
}

# pins above a share of their slew or capacitance limit at any of the scenes, {pin {share scene}}, on the
# given nets or everywhere
proc pins_over_ceiling {ceiling scenes {nets {}}} {
  set over [dict create]
  foreach scene $scenes {
    foreach check {max_slew max_capacitance} {
      set shares {}
      foreach net [expr {[llength $nets] ? $nets : [list ""]}] {
        lappend shares {*}[limit_shares $check $scene $net]
      }
      foreach entry [lsort -real -decreasing -index 1 $shares] {
        lassign $entry name share
        if {$share <= $ceiling} {
          break
        }
        if {![dict exists $over $name] || $share > [lindex [dict get $over $name] 0]} {
          dict set over $name [list $share $scene]
        }
      }
    }
  }
  return $over
}

# hold repair with both modes loaded, failing where a setup endpoint of either mode is pushed past the guard
# An endpoint already below the guard may lose the tolerance, since a buffer moves its neighbours' loads.
proc repair_hold_guarded {setup_scenes estimate} {
  set guard 10.0
  set tolerance 0.5
  set before [endpoints_below $guard max $setup_scenes]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $guard -verbose
  {*}$estimate

  set failures {}
  dict for {pin fields} [endpoints_below $guard max $setup_scenes] {
    set slack [dict get $fields slack]
    if {![dict exists $before $pin]} {
      lappend failures [format "%s %.2f ps in %s" $pin $slack [dict get $fields scenes]]
    } elseif {$slack < [dict get $before $pin slack] - $tolerance} {
      lappend failures [format "%s %.2f ps in %s, was %.2f" $pin $slack [dict get $fields scenes] \
        [dict get $before $pin slack]]
    }
  }
  puts "hold repair: setup [scene_slacks max], hold [scene_slacks min]"
  foreach line [lrange $failures 0 19] {
    puts "  setup guard: $line"
  }
  if {[llength $failures]} {
    utl::error FLW 978 "hold repair pushed [llength $failures] setup endpoints past the $guard ps guard"
  }
}
