# the corner's cells, and the register files' typical view, which serves both corners
set corner $::env(VIEWS_CORNER)
foreach file $::env(${corner}_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# port slews
# The model session reads the constraints without set_driving_cell, because write_timing_model and the arcs
# below would otherwise count each driver's delay. This session records the slews that those drivers give, and
# the model session sets them as input transitions.
if {[info exists ::env(VIEWS_SLEWS_OUT)]} {
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set slews [open $::env(VIEWS_SLEWS_OUT).tmp w]
  foreach port [get_ports -filter "direction == input" *] {
    foreach edge {rise fall} {
      foreach side {min max} {
        puts $slews "set_input_transition -$edge -$side [get_property $port slew_${side}_$edge] \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $slews
  file rename -force $::env(VIEWS_SLEWS_OUT).tmp $::env(VIEWS_SLEWS_OUT)
  exit
}

# constraints, derates included
read_sdc $::env(VIEWS_SDC)
read_sdc $::env(VIEWS_SLEWS)
set_propagated_clock [all_clocks]

# boundary figures with derates, in ps
# A setup or hold figure is the block's own requirement at the pin. It is the data delay from the pin against
# the capture clock's latency from its port, plus the flop's margin, and the worst over the endpoints is kept.
# Clock-to-output counts from a clock edge at the port, the earliest arrival at the fast corner and the latest
# at the slow one. A port with a delay on each clock (scan_en in shift) also reaches the other domain's
# registers, and those crossings are left out because an arc holds only a relation to its own clock. Each
# endpoint keeps several paths, so that a crossing with less slack cannot hide the path of its own clock.
set side $::env(VIEWS_SIDE)
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set figures [dict create]

proc keep {key value worst} {
  global figures
  if {![dict exists $figures $key] || $value == [::tcl::mathfunc::$worst $value [dict get $figures $key]]} {
    dict set figures $key $value
  }
}

foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 80 -endpoint_path_count 4] {
      if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
        error "$name reaches [get_full_name [$end pin]], which the views do not model"
      }
      set capture [get_name [$end target_clk]]
      if {[get_name [get_property $end startpoint_clock]] ne $capture} {
        continue
      }
      set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
      set clock [expr {[$end target_clk_delay] * 1e12}]
      set margin [expr {[$end margin] * 1e12}]
      if {[$end min_max] eq "max"} {
        keep [list $name $capture setup_rising $edge] [expr {$data - $clock + $margin}] max
      } else {
        keep [list $name $capture hold_rising $edge] [expr {$clock - $data + $margin}] max
      }
    }
  }
}

set loads [dict create]
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  dict set loads $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  foreach edge {rise fall} {
    foreach end [sta::find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set launch [get_name [get_property $end startpoint_clock]]
      keep [list $name $launch rising_edge $edge] [expr {[$end data_arrival_time] * 1e12}] $side
    }
  }
}

# clock latency at the register clock pins, earliest and latest
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  set period [get_property $clock period]
  foreach pin [all_registers -clock $name -clock_pins] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        foreach latency {min max} {
          set paths [$vertex path_iterator $edge $latency]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark]} {
              continue
            }
            if {$source ne $name || $mark ne [expr {$edge eq "rise" ? "^" : "v"}]} {
              continue
            }
            set time [expr {[$path arrival] * 1e12 - ($edge eq "rise" ? 0 : $period / 2)}]
            keep [list $port {} ${latency}_clock_tree_path $edge] $time $latency
          }
          $paths finish
        }
      }
    }
  }
}

# arcs and ports as write_timing_model finds them
# It sets the derates aside and always takes the latest clock-to-output, so its figures are replaced below. It
# also leaves the output nets without their parasitics for the rest of the session (l2_evict_clear came out
# 6 ps early at FF on lanes4_signoff), so it runs after the figures are taken.
set library [file rootname [file tail $::env(VIEWS_LIB)]]
set structure $::env(VIEWS_LIB).arcs
write_timing_model -library_name $library -cell_name banksia_rop $structure

# linear in the load, as the timer reads a table between two of its points
proc interpolate {axis values load} {
  set last [expr {[llength $axis] - 2}]
  for {set at 0} {$at < $last && $load > [lindex $axis $at+1]} {incr at} {}
  lassign [lrange $axis $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# model: the structure with these figures, supply pins and operating conditions
# Each clock-to-output table is moved to pass through the block's own arrival at the load of the constraints,
# and keeps the output buffer's slope around it. The timer reads the table at that load plus the pin's own
# capacitance, which write_timing_model sets to the load inside the block.
set input [open $structure]
set model [open $::env(VIEWS_LIB).tmp w]
set used [dict create]
set pin ""
set skip ""
while {[gets $input line] >= 0} {
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent]} {
    set skip "$indent\}"
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*nom_process\s*: ([0-9.]+);} $line -> process
  regexp {^\s*nom_temperature\s*: ([-0-9.]+);} $line -> temperature
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\S+);} $line -> type
  regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table
  regexp {^\s*index_1\("([^"]*)"\);} $line -> index
  regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance

  if {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values] && $table ni {rise_transition fall_transition}} {
    set edge [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
    set key [list $pin $related $type $edge]
    if {![dict exists $figures $key]} {
      error "no figure of the block for $type $edge at $pin from '$related'"
    }
    set figure [dict get $figures $key]
    dict set used $key 1
    if {$type eq "rising_edge"} {
      set axis [split [string map {" " ""} $index] ,]
      set old [split [string map {" " ""} $values] ,]
      set shift [expr {$figure - [interpolate $axis $old [expr {[dict get $loads $pin] + $capacitance}]]}]
      set values [join [lmap value $old {format %.5f [expr {$value + $shift}]}] ,]
    } else {
      set values [format %.5f $figure]
    }
    set line "${indent}values(\"$values\");"
  }
  puts $model $line

  if {[regexp {^(\s*)nom_voltage\s*: ([0-9.]+);} $line -> indent voltage]} {
    set conditions [format PVT_%sV_%sC [string map {. P} [format %g $voltage]] [string map {- M} [format %g $temperature]]]
    puts $model "${indent}voltage_map (VDD, $voltage);"
    puts $model "${indent}voltage_map (VSS, 0);"
    puts $model "${indent}operating_conditions ($conditions) \{"
    puts $model "$indent  process : $process;"
    puts $model "$indent  temperature : $temperature;"
    puts $model "$indent  voltage : $voltage;"
    puts $model "$indent\}"
    puts $model "${indent}default_operating_conditions : $conditions;"
  }
  if {[regexp {^(\s*)is_macro_cell : true;} $line -> indent]} {
    foreach {supply role} {VDD primary_power VSS primary_ground} {
      puts $model "${indent}pg_pin ($supply) \{"
      puts $model "$indent  voltage_name : $supply;"
      puts $model "$indent  pg_type : $role;"
      puts $model "$indent\}"
    }
  }
  if {[regexp {^(\s*)direction : } $line -> indent]} {
    puts $model "${indent}related_power_pin : VDD;"
    puts $model "${indent}related_ground_pin : VSS;"
  }
}
close $input
close $model
dict for {key value} $figures {
  if {![dict exists $used $key]} {
    error "the structure has no arc for [lindex $key 2] [lindex $key 3] at [lindex $key 0] from '[lindex $key 1]'"
  }
}
file rename -force $::env(VIEWS_LIB).tmp $::env(VIEWS_LIB)
file delete $structure

# abstract
# Every layer that the block uses is blocked whole. The supply pins are the M9 straps that the grid pins out.
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
