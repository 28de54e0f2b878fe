source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set out $::env(RESULTS_DIR)
set started [clock seconds]

# Each endpoint must keep the guard slack, as in the leakage-recovery ECO. A swap moves its neighbours by a
# fraction of a picosecond through the input capacitance that their drivers see, so an endpoint already below
# the guard may lose this much before the swap is undone.
set guard 10.0
set tolerance 0.5

# setup at SS, hold at SS and FF, with the extracted parasitics at each
define_corners SS FF
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner SS $library
}
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner FF $library
}
read_db $::env(REPAIR_START_ODB)
read_spef -corner SS $::env(REPAIR_START_SPEF)
read_spef -corner FF $::env(REPAIR_START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BANKSIA_FUNC_SDC)
set_propagated_clock [all_clocks]
set ss [sta::find_scene SS]
set ff [sta::find_scene FF]

# endpoints below the guard, with their slack in ps
proc endpoints_below {side scene} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $::guard -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# pins over a slew or capacitance limit, with their slack
proc limit_violators {} {
  set found [dict create]
  report_check_types -max_slew -max_capacitance -violators -format end > $::out/vt_repair_limits.rpt
  set report [open $::out/vt_repair_limits.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)} $line -> pin slack]} {
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  close $report
  return $found
}

proc timing_state {} {
  return [dict create setup_SS [endpoints_below max $::ss] hold_SS [endpoints_below min $::ss] \
    hold_FF [endpoints_below min $::ff] limit [limit_violators]]
}

# A swap is kept when no endpoint goes below the guard that was above it, none below it loses slack, and no pin
# goes over a limit or further over it. The endpoint or pin that the swap repairs must gain.
proc swap_failures {before target} {
  set failures {}
  set now [timing_state]
  foreach name {setup_SS hold_SS hold_FF} {
    dict for {pin slack} [dict get $now $name] {
      if {![dict exists $before $name $pin]} {
        if {$slack < $::guard} {
          lappend failures [format "%s %s %.2f ps" $name $pin $slack]
        }
      } elseif {$slack < [dict get $before $name $pin] - $::tolerance} {
        lappend failures [format "%s %s %.2f ps, was %.2f" $name $pin $slack [dict get $before $name $pin]]
      }
    }
  }
  dict for {pin slack} [dict get $now limit] {
    if {![dict exists $before limit $pin] || $slack < [dict get $before limit $pin]} {
      lappend failures "slew or capacitance at $pin, slack $slack"
    }
  }
  lassign $target kind pin
  if {[dict exists $before $kind $pin] && [dict exists $now $kind $pin]
      && [dict get $now $kind $pin] <= [dict get $before $kind $pin]} {
    lappend failures "$kind $pin gains nothing"
  }
  return [list $now $failures]
}

# the same cell one flavour faster, with the same footprint and pins
proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ""
  }
  set name $stem[dict get {R L L SL} $flavour]
  set db_master [[ord::get_db] findMaster $name]
  set original [[ord::get_db] findMaster $master]
  if {![llength [get_lib_cells -quiet */$name]] || $db_master eq "NULL"} {
    return ""
  }
  if {[$db_master getWidth] != [$original getWidth] || [$db_master getHeight] != [$original getHeight]} {
    return ""
  }
  if {[lsort [lmap term [$db_master getMTerms] {$term getName}]] ne [lsort [lmap term [$original getMTerms] {$term getName}]]} {
    return ""
  }
  return $name
}

# never the clock tree, the macros or a dont-touch cell
proc may_swap {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  if {[[sta::sta_to_db_inst $instance] isDoNotTouch]} {
    return 0
  }
  return [expr {[faster_twin [get_property $instance ref_name]] ne ""}]
}

# cells of the worst path to an endpoint, slowest stage first
proc path_candidates {pin side scene} {
  set stages {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -to [get_pins $pin]] {
    set previous ""
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $point_pin direction] eq "output" && ![$point_pin is_top_level_port]} {
        lappend stages [list [expr {$arrival - $previous}] [get_full_name [$point_pin instance]]]
      }
      set previous $arrival
    }
  }
  return [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]
}

# drivers of a pin's net
proc limit_candidates {pin} {
  set cells {}
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"] {
    lappend cells [get_full_name [$driver instance]]
  }
  return $cells
}

proc report_state {label} {
  puts [format "%s: setup WNS SS %.2f ps, hold WNS SS %.2f ps, FF %.2f ps, %d pins over a slew or capacitance limit" \
    $label [expr {[sta::worst_slack_scene $::ss max] * 1e12}] [expr {[sta::worst_slack_scene $::ss min] * 1e12}] \
    [expr {[sta::worst_slack_scene $::ff min] * 1e12}] [dict size [limit_violators]]]
}

set state [timing_state]
report_state start
foreach name {setup_SS hold_SS hold_FF limit} {
  puts [format "%-9s %d below the guard or over a limit" $name [dict size [dict get $state $name]]]
}

# setup misses and slew or capacitance misses, by the next faster flavour
# Each round tries one cell for each missing endpoint or pin, the slowest stage of its worst path first (the
# driver for a limit). A cell whose swap is undone is not tried again.
set swap_log [open $out/vt_repair.tsv w]
puts $swap_log "round\tmiss\tinstance\tfrom\tto"
set tried [dict create]
set swaps 0
for {set round 1} {$round <= 40} {incr round} {
  set targets {}
  dict for {pin slack} [dict get $state setup_SS] {
    lappend targets [list setup_SS $pin]
  }
  dict for {pin slack} [dict get $state limit] {
    lappend targets [list limit $pin]
  }
  if {![llength $targets]} {
    break
  }
  set kept 0
  foreach target $targets {
    lassign $target kind pin
    if {![dict exists $state $kind $pin]} {
      continue
    }
    set candidates [expr {$kind eq "limit" ? [limit_candidates $pin] : [path_candidates $pin max SS]}]
    foreach name $candidates {
      set instance [get_cells $name]
      if {[dict exists $tried $name] || ![may_swap $instance]} {
        continue
      }
      dict set tried $name 1
      set master [get_property $instance ref_name]
      set twin [faster_twin $master]
      replace_cell $instance $twin
      lassign [swap_failures $state $target] now failures
      if {[llength $failures]} {
        replace_cell $instance $master
        puts "undone $name ($master to $twin) for $kind $pin: [lindex $failures 0]"
        continue
      }
      set state $now
      puts $swap_log "$round\t$kind $pin\t$name\t$master\t$twin"
      puts "round $round: $name $master to $twin for $kind $pin"
      incr kept
      incr swaps
      break
    }
  }
  if {!$kept} {
    break
  }
}
close $swap_log

report_state end
set misses [expr {[dict size [dict get $state setup_SS]] + [dict size [dict get $state limit]]}]
puts "vt repair: $swaps cells swapped, [dict size [dict get $state setup_SS]] setup endpoints below $guard ps, [dict size [dict get $state limit]] pins over a limit"

# database, netlist and layout
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
puts "vt repair took [expr {[clock seconds] - $started}] s"
if {$misses} {
  utl::error FLW 942 "$misses setup endpoints or limit pins still miss after the vt repair"
}
