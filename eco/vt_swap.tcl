source [file join [file dirname [info script]] risk_paths.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set out $::env(RESULTS_DIR)
set batch_limit $::env(ECO_BATCH)
set started [clock seconds]

# A swap changes the input capacitance that a net's driver sees, which moves neighbouring paths by a fraction
# of a picosecond either way. An endpoint already below its floor at the start may lose this much before the
# batch fails. One above its floor must stay there, since with the allowance lanes4_prerelease ended at 9.54 ps
# against a 10 ps guard.
set tolerance 0.5

# setup at SS and hold at SS and FF in both modes, with the extracted parasitics at each corner
source $::env(BANKSIA_FLOW)/scenes.tcl
load_scenes $::env(ECO_START_ODB) {SS FF} $::env(ECO_START_SPEF)
set ss [sta::find_scene func_SS]

# endpoints at or below a floor, with their slack in ps
proc floor_endpoints {floor side scene {from {}} {to {}}} {
  set options [list -path_delay $side -scenes $scene -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from [get_pins -quiet $from]
  }
  if {[llength $to]} {
    lappend options -to [get_pins -quiet $to]
  }
  set found [dict create]
  foreach end [find_timing_paths {*}$options] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# every floor that a batch must keep: {name floor side scene from to}
set floors {}
foreach mode {func shift} {
  lappend floors [list setup_${mode}_SS $guard_slack max ${mode}_SS {} {}]
  foreach corner {SS FF} {
    lappend floors [list hold_${mode}_$corner $guard_slack min ${mode}_$corner {} {}]
  }
}
dict for {group fields} $risk_groups {
  set part_index 0
  foreach part [dict get $fields parts] {
    lassign $part from to
    lappend floors [list $group.$part_index [dict get $fields share] max func_SS $from $to]
    incr part_index
  }
}

# data pins above 95% of their slew or capacitance limit in any scene, with their share of it
set ceiling 0.95
proc limit_violators {} {
  set found [dict create]
  dict for {pin fields} [pins_over_ceiling $::ceiling [scene_names]] {
    dict set found $pin [lindex $fields 0]
  }
  return $found
}

proc timing_state {} {
  set state [dict create]
  foreach floor $::floors {
    lassign $floor name value side scene from to
    dict set state $name [floor_endpoints $value $side $scene $from $to]
  }
  dict set state limit [limit_violators]
  return $state
}

# A batch fails if it takes an endpoint below its floor that was above it, lowers one that was already
# below, or puts a pin over a slew or capacitance limit, or further over it. Each miss is {floor pin text}.
proc batch_failures {} {
  set failures {}
  set now [timing_state]
  foreach floor $::floors {
    set name [lindex $floor 0]
    set before [dict get $::start_state $name]
    dict for {pin slack} [dict get $now $name] {
      if {![dict exists $before $pin]} {
        if {$slack < [lindex $floor 1]} {
          lappend failures [list $floor $pin [format "%s %s %.2f ps, floor %.1f" $name $pin $slack [lindex $floor 1]]]
        }
      } elseif {$slack < [dict get $before $pin] - $::tolerance} {
        lappend failures [list $floor $pin [format "%s %s %.2f ps, was %.2f" $name $pin $slack [dict get $before $pin]]]
      }
    }
  }
  set before [dict get $::start_state limit]
  dict for {pin share} [dict get $now limit] {
    if {![dict exists $before $pin] || $share > [dict get $before $pin]} {
      lappend failures [list limit $pin [format "slew or capacitance at %s, %.1f%% of its limit" $pin [expr {100 * $share}]]]
    }
  }
  return $failures
}

# cells that can move a missing endpoint or limit: those on the worst path to it, the other loads of each net
# on that path and of the clock nets at its two registers, or for a limit the pin's driver, its loads and the
# drivers of that driver's inputs
# A swapped register changes the load of its clock net, and so the clock arrival of its neighbours.
proc net_neighbours {pin} {
  set cells {}
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      lappend cells [get_full_name [$other instance]]
    }
  }
  return $cells
}

proc path_cells {floor pin} {
  set cells {}
  if {$floor eq "limit"} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"] {
      lappend cells {*}[net_neighbours $driver]
      foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
        lappend cells {*}[net_neighbours $input]
      }
    }
    return $cells
  }
  lassign $floor name value side scene from
  set options [list -path_delay $side -scenes $scene -group_path_count 1 -to [get_pins $pin]]
  if {[llength $from]} {
    lappend options -from [get_pins -quiet $from]
  }
  foreach end [find_timing_paths {*}$options] {
    set points [get_property $end points]
    foreach point $points {
      set point_pin [get_property $point pin]
      lappend cells [get_full_name [$point_pin instance]]
      if {[get_property $point_pin direction] eq "output"} {
        lappend cells {*}[net_neighbours $point_pin]
      }
    }
    foreach point [list [lindex $points 0] [lindex $points end]] {
      set point_pin [get_property $point pin]
      if {[$point_pin is_top_level_port]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects [$point_pin instance] -filter "direction == input"] {
        if {[sta::is_clock $clock_pin]} {
          lappend cells {*}[net_neighbours $clock_pin]
        }
      }
    }
  }
  return $cells
}

proc report_state {label} {
  set line [format "%s: setup %s, hold %s" $label [scene_slacks max] [scene_slacks min]]
  dict for {group fields} $::risk_groups {
    append line [format ", %s %.2f" $group [risk_group_slack $group max func_SS]]
  }
  puts $line
  puts [format "%s: leakage at SS %.2f uW, %d pins above 95%% of a slew or capacitance limit" $label \
    [expr {[lindex [sta::design_power [sta::find_scene func_SS]] 2] * 1e6}] [dict size [limit_violators]]]
}

set start_state [timing_state]
report_state start
foreach floor $floors {
  puts [format "floor %-20s %6.1f ps: %d endpoints at or below it" [lindex $floor 0] [lindex $floor 1] \
    [dict size [dict get $start_state [lindex $floor 0]]]]
}

# floor of each cell: the guard, or the largest share of a risk group whose paths it is on
set cell_floor [dict create]
dict for {group fields} $risk_groups {
  set cells [risk_group_cells $group]
  puts "risk group $group: [llength $cells] cells on its paths"
  foreach name $cells {
    if {![dict exists $cell_floor $name] || [dict get $cell_floor $name] < [dict get $fields share]} {
      dict set cell_floor $name [dict get $fields share]
    }
  }
}

# cells that may change flavour: never the clock tree, the macros, fill or a cell without a twin of the same footprint
proc twin {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name
  set library_cell [get_lib_cells -quiet */$name]
  set db_master [[ord::get_db] findMaster $name]
  if {![llength $library_cell] || $db_master eq "NULL"} {
    return ""
  }
  set original [[ord::get_db] findMaster $master]
  if {[$db_master getWidth] != [$original getWidth] || [$db_master getHeight] != [$original getHeight]} {
    return ""
  }
  set pins [lsort [lmap term [$original getMTerms] {$term getName}]]
  if {[lsort [lmap term [$db_master getMTerms] {$term getName}]] ne $pins} {
    return ""
  }
  return $name
}

set skipped [dict create clock_tree 0 dont_touch 0 no_twin 0]
set swappable {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set clock_tree 0
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_tree 1
    }
  }
  if {$clock_tree} {
    dict incr skipped clock_tree
    continue
  }
  if {[[sta::sta_to_db_inst $instance] isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  if {[twin $master R] eq ""} {
    dict incr skipped no_twin
    continue
  }
  lappend swappable $instance
}
puts "low-Vt cells that may change flavour: [llength $swappable]; left as they are: $skipped"

# worst setup slack through a cell, in ps
proc cell_slack {instance} {
  set worst ""
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set swap_log [open $out/vt_swap.tsv w]
puts $swap_log "pass\tbatch\tinstance\tfrom\tto\tslack_ps\tfloor_ps"
# A cell within 5 ps of its floor is not tried, since the swap's own delay would take it below and the batch
# would only be timed again.
set margin 5.0
set checks 0
set swapped [dict create SL 0 L 0]

# SLVT to LVT, then LVT to RVT, cells with the most slack first
foreach {from to} {SL L L R} {
  set rejected [dict create]
  set undone [dict create]
  set size $batch_limit
  set batch_index 0
  while {1} {
    set ranked {}
    foreach instance $swappable {
      set master [get_property $instance ref_name]
      set name [get_full_name $instance]
      if {![string match *_ASAP7_75t_$from $master] || [dict exists $rejected $name]} {
        continue
      }
      set floor [expr {[dict exists $cell_floor $name] ? [dict get $cell_floor $name] : $guard_slack}]
      set slack [cell_slack $instance]
      if {$slack eq "" || $slack >= $floor + $margin} {
        lappend ranked [list [expr {$slack eq "" ? 1e9 : $slack}] $instance $master $floor]
      }
    }
    if {![llength $ranked]} {
      break
    }
    set batch [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$size - 1}]]
    foreach entry $batch {
      lassign $entry slack instance master
      replace_cell $instance [twin $master $to]
    }

    # A miss undoes the batch's cells on the worst path to each missing endpoint, and the rest is timed
    # again. A cell undone so twice keeps its flavour. A miss on no swapped cell's path undoes the whole
    # batch and halves the next one, down to single cells.
    set kept [dict create]
    foreach entry $batch {
      dict set kept [get_full_name [lindex $entry 1]] $entry
    }
    while {1} {
      incr checks
      set failures [batch_failures]
      if {![llength $failures]} {
        break
      }
      set culprits [dict create]
      foreach failure [lrange $failures 0 49] {
        lassign $failure floor pin
        foreach name [path_cells $floor $pin] {
          if {[dict exists $kept $name]} {
            dict set culprits $name 1
          }
        }
      }
      set whole [expr {![dict size $culprits]}]
      if {$whole} {
        set culprits $kept
      }
      puts [format "%s to %s: %d misses, first: %s; %d of %d cells undone" $from $to [llength $failures] \
        [lindex $failures 0 2] [dict size $culprits] [dict size $kept]]
      foreach name [dict keys $culprits] {
        lassign [dict get $kept $name] slack instance master
        replace_cell $instance $master
        dict unset kept $name
        if {$whole && [llength $batch] == 1} {
          dict set rejected $name 1
        } elseif {!$whole} {
          dict incr undone $name
          if {[dict get $undone $name] >= 2} {
            dict set rejected $name 1
          }
        }
      }
      if {![dict size $kept]} {
        break
      }
    }
    if {![dict size $kept]} {
      set size [expr {max(1, [llength $batch] / 2)}]
      continue
    }

    incr batch_index
    set worst ""
    dict for {name entry} $kept {
      lassign $entry slack instance master floor
      puts $swap_log [format "%s-%s\t%d\t%s\t%s\t%s\t%.2f\t%.1f" $from $to $batch_index $name $master \
        [twin $master $to] $slack $floor]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict incr swapped $from [dict size $kept]
    puts [format "%s to %s batch %d: %d of %d cells kept, least slack before %.2f ps, setup WNS SS %.2f ps, %d s" \
      $from $to $batch_index [dict size $kept] [llength $batch] $worst [expr {[sta::worst_slack_scene $ss max] * 1e12}] \
      [expr {[clock seconds] - $started}]]
    set size [expr {min(2 * $size, $batch_limit)}]
  }
  puts "$from to $to: [dict get $swapped $from] cells swapped, [dict size $rejected] kept their flavour"
}
close $swap_log
puts "timing checks: $checks"
report_state end

# hold and slew
# Every batch was held to the floors above, so the swaps leave no new hold, slew or capacitance miss and no
# repair round is needed. A miss here means that the checks and this final timing disagree.
set end_failures [batch_failures]
if {[llength $end_failures]} {
  foreach failure $end_failures {
    puts "FAIL: [lindex $failure 2]"
  }
  utl::error FLW 941 "the swapped database misses [llength $end_failures] floors"
}
puts "hold, slew and capacitance: no new miss, no repair round"

# database, netlist and layout
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
puts "vt swap took [expr {[clock seconds] - $started}] s"
