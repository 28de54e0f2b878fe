source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set out $::env(RESULTS_DIR)
set started [clock seconds]

# Each endpoint must keep the guard slack, as in the leakage-recovery ECO. A swap moves its neighbours by a
# fraction of a picosecond through the input capacitance that their drivers see, so an endpoint already below
# the guard may lose this much before the swap is undone.
set guard 10.0
set tolerance 0.5

# setup at SS and hold at SS and FF in both modes, with the extracted parasitics at each corner
source $::env(BANKSIA_FLOW)/scenes.tcl
load_scenes $::env(REPAIR_START_ODB) {SS FF} $::env(REPAIR_START_SPEF)
set ceiling 0.95
set setup_scenes {func_SS shift_SS}
set hold_scenes {func_SS func_FF shift_SS shift_FF}

# endpoints below the guard, with their slack in ps
proc below_guard {side scenes} {
  set found [dict create]
  dict for {pin fields} [endpoints_below $::guard $side $scenes] {
    dict set found $pin [dict get $fields slack]
  }
  return $found
}

# data pins above 95% of their slew or capacitance limit, with their share, everywhere or on some nets
proc limit_violators {{nets {}}} {
  set found [dict create]
  dict for {pin fields} [pins_over_ceiling $::ceiling $::hold_scenes $nets] {
    dict set found $pin [lindex $fields 0]
  }
  return $found
}

# nets whose slew or load a flavour change of the cell can move
proc cell_nets {name} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}

proc timing_state {{limits {}}} {
  return [dict create setup [below_guard max $::setup_scenes] hold [below_guard min $::hold_scenes] \
    limit [expr {[llength $limits] ? $limits : [limit_violators]}]]
}

# A swap is kept when no endpoint goes below the guard that was above it, none below it loses slack, and no pin
# on the cell's nets goes above the ceiling or further above it. The endpoint or pin that the swap repairs must
# gain.
proc swap_failures {before target name} {
  set failures {}
  set local [limit_violators [cell_nets $name]]
  set limits [dict get $before limit]
  foreach pin [cell_nets_pins $name] {
    dict unset limits $pin
  }
  set now [timing_state [dict merge $limits $local]]
  foreach kind {setup hold} {
    dict for {pin slack} [dict get $now $kind] {
      if {![dict exists $before $kind $pin]} {
        if {$slack < $::guard} {
          lappend failures [format "%s %s %.2f ps" $kind $pin $slack]
        }
      } elseif {$slack < [dict get $before $kind $pin] - $::tolerance} {
        lappend failures [format "%s %s %.2f ps, was %.2f" $kind $pin $slack [dict get $before $kind $pin]]
      }
    }
  }
  dict for {pin share} $local {
    if {![dict exists $before limit $pin] || $share > [dict get $before limit $pin]} {
      lappend failures [format "slew or capacitance at %s, %.1f%% of its limit" $pin [expr {100 * $share}]]
    }
  }
  lassign $target kind pin
  if {[dict exists $before $kind $pin] && [dict exists $now $kind $pin]} {
    set gained [expr {$kind eq "limit" ? [dict get $now $kind $pin] < [dict get $before $kind $pin] \
      : [dict get $now $kind $pin] > [dict get $before $kind $pin]}]
    if {!$gained} {
      lappend failures "$kind $pin gains nothing"
    }
  }
  return [list $now $failures]
}

# pins on the nets of a cell
proc cell_nets_pins {name} {
  set pins {}
  foreach net [cell_nets $name] {
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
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
  puts [format "%s: setup %s, hold %s, %d pins above 95%% of a slew or capacitance limit" $label \
    [scene_slacks max] [scene_slacks min] [dict size [limit_violators]]]
}

set state [timing_state]
report_state start
foreach name {setup hold limit} {
  puts [format "%-6s %d below the guard or above the ceiling" $name [dict size [dict get $state $name]]]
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
  dict for {pin slack} [dict get $state setup] {
    lappend targets [list setup $pin]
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
    set candidates [expr {$kind eq "limit" ? [limit_candidates $pin] : [path_candidates $pin max $setup_scenes]}]
    foreach name $candidates {
      set instance [get_cells $name]
      if {[dict exists $tried $name] || ![may_swap $instance]} {
        continue
      }
      dict set tried $name 1
      set master [get_property $instance ref_name]
      set twin [faster_twin $master]
      replace_cell $instance $twin
      lassign [swap_failures $state $target $name] now failures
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
# Pins still above the ceiling are left to the post-route stage, which splits the load of their nets.
set misses [dict size [dict get $state setup]]
puts "vt repair: $swaps cells swapped, [dict size [dict get $state setup]] setup endpoints below $guard ps, [dict size [dict get $state limit]] pins above the ceiling"

# database, netlist and layout
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
puts "vt repair took [expr {[clock seconds] - $started}] s"
if {$misses} {
  utl::error FLW 942 "$misses setup endpoints still miss after the vt repair"
}
