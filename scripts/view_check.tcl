# figures in ps: pin, clock, figure (setup, hold, latest, earliest, through), edge, value, endpoints
# Every port of a clock gets a zero external delay on that clock alone, so that a path from the other clock
# cannot take an endpoint's place, and every endpoint keeps its worst path with no limit on the endpoints.
set step $::env(VIEW_CHECK_STEP)
set work $::env(VIEW_CHECK_WORK)
file mkdir $work
set every 100000000

# constraints table of the second reader
set constraints {}
set input [open $::env(VIEW_CHECK_TABLE)]
while {[gets $input line] >= 0} {
  lappend constraints [split $line \t]
}
close $input

proc rows {kind} {
  global constraints
  lmap row $constraints {expr {[lindex $row 0] eq $kind ? [lrange $row 1 end] : [continue]}}
}

set clock_ports [dict create]
foreach row [rows clock] {
  lassign $row clock port period
  dict set clock_ports $clock $port
  dict set periods $clock $period
}

# ports of each clock, from the hand-off delays
set port_clocks [dict create]
foreach kind {input_delay output_delay} {
  foreach row [rows $kind] {
    lassign $row port clock
    dict set port_clocks $kind $clock $port 1
  }
}

proc ports_of {kind clock} {
  global port_clocks
  if {![dict exists $port_clocks $kind $clock]} {
    return {}
  }
  dict keys [dict get $port_clocks $kind $clock]
}

proc keep {key value worst count} {
  global figures
  if {![dict exists $figures $key] || $value == [::tcl::mathfunc::$worst $value [lindex [dict get $figures $key] 0]]} {
    dict set figures $key [list $value $count]
  }
}

# the constraints that every session shares: clocks, constants, exceptions between the clocks, derates
# The reset ports' set_max_delay is left out. A Liberty arc is always relative to the clock pin, so the reset
# is taken against its capture clock like any other input, latency included.
proc shared_constraints {derate} {
  global periods clock_ports
  dict for {clock port} $clock_ports {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $port]
  }
  foreach row [rows case] {
    lassign $row port value
    set_case_analysis $value [get_ports $port]
  }
  foreach row [rows max_delay] {
    lassign $row value ends latency
    if {![regexp {^-from (\S+) -to (\S+)$} $ends -> from to] || ![dict exists $clock_ports $from] || ![dict exists $clock_ports $to]} {
      continue
    }
    if {$latency eq "ignore_clock_latency"} {
      set_max_delay -ignore_clock_latency $value -from [get_clocks $from] -to [get_clocks $to]
    } else {
      set_max_delay $value -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  foreach row [rows false_path] {
    lassign $row side ends
    if {[regexp {^-from (\S+) -to (\S+)$} $ends -> from to] && [dict exists $clock_ports $from] && [dict exists $clock_ports $to]} {
      set_false_path -$side -from [get_clocks $from] -to [get_clocks $to]
    } elseif {[regexp {^-from (\S+)$} $ends -> from] && ![dict exists $clock_ports $from]} {
      set_false_path -$side -from [get_ports $from]
    }
  }
  if {$derate} {
    foreach row [rows derate] {
      lassign $row side kinds value cells
      set options [concat -$side [split $kinds ,] $value]
      if {$cells eq "-"} {
        set_timing_derate {*}$options
      } else {
        set_timing_derate {*}$options [get_lib_cells $cells]
      }
    }
  }
  set_propagated_clock [all_clocks]
}

# figures of the linked design, one clock at a time
# With a zero external delay, an input's setup requirement is the period less its worst setup slack and its
# hold requirement the negated worst hold slack, over the registers of its own clock.
proc boundary_figures {} {
  global figures every periods clock_ports
  set figures [dict create]
  set crossings 0
  dict for {clock port} $clock_ports {
    set period [dict get $periods $clock]
    set outputs [ports_of output_delay $clock]
    set inputs [ports_of input_delay $clock]

    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock [get_ports $outputs]
      foreach output $outputs {
        foreach edge {rise fall} {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $output] -path_delay min_max \
            -group_path_count $every -endpoint_path_count 1]
          foreach end $ends {
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            if {[$end min_max] eq "max"} {
              keep [list $output $clock latest $edge] $arrival max 1
            } else {
              keep [list $output $clock earliest $edge] $arrival min 1
            }
          }
        }
      }
      unset_output_delay -clock $clock [get_ports $outputs]
    }

    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock [get_ports $inputs]
      foreach input $inputs {
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_from [get_ports $input] -path_delay min_max \
            -group_path_count $every -endpoint_path_count 1]
          set counts [dict create max 0 min 0]
          foreach end $ends {
            if {[$end is_output_delay]} {
              keep [list $input [get_full_name [$end pin]] through $edge] [expr {[$end data_arrival_time] * 1e12}] max 1
              continue
            }
            set capture [$end target_clk]
            if {$capture eq "NULL" || [get_name $capture] ne $clock} {
              incr crossings
              continue
            }
            set slack [expr {[$end slack] * 1e12}]
            set side [$end min_max]
            dict incr counts $side
            if {$side eq "max"} {
              keep [list $input $clock setup $edge] [expr {$period - $slack}] max [dict get $counts max]
            } else {
              keep [list $input $clock hold $edge] [expr {-$slack}] max [dict get $counts min]
            }
          }
          foreach side {max min} kind {setup hold} {
            set key [list $input $clock $kind $edge]
            if {[dict exists $figures $key]} {
              dict set figures $key [list [lindex [dict get $figures $key] 0] [dict get $counts $side]]
            }
          }
        }
      }
      unset_input_delay -clock $clock [get_ports $inputs]
    }
  }
  puts "paths into another clock's registers, left out: $crossings"
  return $figures
}

proc write_figures {figures file} {
  set output [open $file.tmp w]
  dict for {key value} $figures {
    lassign $value figure count
    puts $output [join [concat $key [format %.4f $figure] $count] \t]
  }
  close $output
  file rename -force $file.tmp $file
}

proc read_kit {} {
  foreach file $::env(VIEW_CHECK_LIBS) {
    read_liberty $file
  }
}

# context test: the block and the model between chip-side cells at several input slews and loads
# A point names the driver of every input (buffer, the hand-off SDC's BUFx2, or flop, a kit DFFHQNx1 from its
# clock pin at the clock port's slew), the wire load added on every input, the wire load on every output
# besides the D pin of a kit flop (sdc for the hand-off loads), and its tolerance. The chip cells are given as driving cell and load on the block's own ports,
# because a wrapper of real cells around the netlist loses the port nets' parasitics in OpenSTA (the driver lies
# outside the SPEF's instance, and the QN pin at l2_evict_ready saw 0.52 fF in place of 3.38 fF).
proc context_figures {file} {
  global clock_ports
  set flop DFFHQNx1_ASAP7_75t_R
  set d_pin [get_property [lindex [get_lib_pins */$flop/D] 0] capacitance]
  set slews [dict create]
  set input [open $::env(VIEW_CHECK_REFERENCE)/slews.tsv]
  while {[gets $input line] >= 0} {
    dict set slews [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
  close $input
  set output [open $file.tmp w]
  foreach point $::env(VIEW_CHECK_POINTS) {
    lassign [split $point /] driver input_load output_load
    set handoff_loads [dict create]
    foreach row [rows load] {
      dict set handoff_loads {*}$row
    }
    dict for {clock port} $clock_ports {
      lassign [dict get $slews $port] min_rise min_fall max_rise max_fall
      set inputs [ports_of input_delay $clock]
      if {[llength $inputs]} {
        switch -- $driver {
          buffer {
            set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $inputs]
          }
          flop {
            set_driving_cell -lib_cell $flop -from_pin CLK -pin QN -input_transition_rise $max_rise \
              -input_transition_fall $max_fall [get_ports $inputs]
          }
          default {
            error "unknown driver $driver in point $point"
          }
        }
        set_load $input_load [get_ports $inputs]
      }
      foreach port [ports_of output_delay $clock] {
        set_load [expr {$output_load eq "sdc" ? [dict get $handoff_loads $port] : $output_load + $d_pin}] [get_ports $port]
      }
    }

    dict for {key value} [boundary_figures] {
      puts $output [join [concat $driver/$input_load/$output_load $key [format %.4f [lindex $value 0]]] \t]
    }
  }
  close $output
  file rename -force $file.tmp $file
}

# slews that the hand-off driver gives at each input, clock ports included
if {$step eq "slews"} {
  read_kit
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design banksia_rop
  read_spef $::env(VIEW_CHECK_SPEF)
  shared_constraints 0
  foreach row [rows driving_cell] {
    lassign $row port cell pin
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
  }
  foreach row [rows load] {
    lassign $row port value
    set_load $value [get_ports $port]
  }
  sta::find_delays
  set output [open $work/slews.tsv.tmp w]
  foreach row [rows driving_cell] {
    set port [get_ports [lindex $row 0]]
    set values {}
    foreach side {min max} {
      foreach edge {rise fall} {
        lappend values [get_property $port slew_${side}_$edge]
      }
    }
    puts $output [join [concat [get_full_name $port] $values] \t]
  }
  close $output
  file rename -force $work/slews.tsv.tmp $work/slews.tsv
  exit
}

proc read_slews {} {
  set slews [dict create]
  set input [open $::env(VIEW_CHECK_WORK)/slews.tsv]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    dict set slews [lindex $fields 0] [lrange $fields 1 end]
  }
  close $input
  return $slews
}

# reference: the routed netlist and its parasitics at the corner, each input at the driver's slew without the
# driver's delay, each output at the hand-off load
if {$step eq "reference"} {
  read_kit
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design banksia_rop
  read_spef $::env(VIEW_CHECK_SPEF)
  shared_constraints 1
  dict for {port values} [read_slews] {
    lassign $values min_rise min_fall max_rise max_fall
    set_input_transition -rise -min $min_rise [get_ports $port]
    set_input_transition -fall -min $min_fall [get_ports $port]
    set_input_transition -rise -max $max_rise [get_ports $port]
    set_input_transition -fall -max $max_fall [get_ports $port]
  }
  foreach row [rows load] {
    lassign $row port value
    set_load $value [get_ports $port]
  }
  set figures [boundary_figures]
  write_figures $figures $work/reference.tsv

  # ports without a figure, and why
  set timed [dict create]
  foreach key [dict keys $figures] {
    dict set timed [lindex $key 0] 1
  }
  set output [open $work/unreached.tsv w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $timed $name] || $name in [dict values $clock_ports]} {
      continue
    }
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {[get_property $port direction] eq "input"} {
      set reason [expr {[llength $pins] ? "reaches no register of its clock through [llength $pins] pins" : "drives nothing"}]
    } else {
      set drivers [lmap pin $pins {expr {[get_property $pin direction] eq "output" ? [get_property [get_cells -of_objects $pin] ref_name] : [continue]}}]
      set reason [expr {[llength $drivers] ? "driven by [join $drivers], no register of its clock behind it" : "has no driver"}]
    }
    puts $output "$name\t$reason"
  }
  close $output

  # clock latency at the registers, as the timer reports it
  sta::redirect_file_begin $work/latency.txt
  report_clock_latency -include_internal_latency -digits 4
  sta::redirect_file_end

  # wrappers: the model cell alone, and the block between kit flops for the context test
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
    dict set directions $name [get_property $port direction]
    dict set bus_direction [regsub {\[\d+\]$} $name {}] [get_property $port direction]
  }
  set ranges [dict map {bus bits} $buses {
    expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}
  }]

  set output [open $work/model_top.v w]
  puts $output "module model_top ([join [dict keys $buses] {, }]);"
  dict for {bus range} $ranges {
    puts $output "  [dict get $bus_direction $bus] $range$bus;"
  }
  puts $output "  banksia_rop u_block ([join [lmap bus [dict keys $buses] {string cat .$bus ( $bus )}] {, }]);"
  puts $output "endmodule"
  close $output

  context_figures $work/context_block.tsv
  exit
}

# model: the Liberty cell in a wrapper of its own ports, at the hand-off loads
# The arcs already hold the block's derates, so none is set.
if {$step eq "model"} {
  read_kit
  read_liberty $::env(VIEW_CHECK_MODEL)
  read_verilog $::env(VIEW_CHECK_REFERENCE)/model_top.v
  link_design model_top
  shared_constraints 0
  foreach row [rows load] {
    lassign $row port value
    set_load $value [get_ports $port]
  }
  write_figures [boundary_figures] $work/model.tsv
  context_figures $work/context_model.tsv
  exit
}

error "unknown step $step"
