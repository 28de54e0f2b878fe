# boundary figures in ps, keyed {pin clock kind edge side}
# A setup or hold requirement is the data delay from the pin against the capture clock's latency from its port,
# plus the flop's margin, the worst over the endpoints. Paths into the other clock's domain are left out, as in
# the models. Clock-to-output is the arrival at the output from a clock edge at the port, earliest (min) and
# latest (max).
proc boundary {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set figures [dict create]
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach end [sta::find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 80 -endpoint_path_count 4] {
        set capture [get_name [$end target_clk]]
        if {[get_name [get_property $end startpoint_clock]] ne $capture} {
          continue
        }
        set data [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
        set clock [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        if {[$end min_max] eq "max"} {
          set key [list $name $capture setup $edge max]
          set value [expr {$data - $clock + $margin}]
        } else {
          set key [list $name $capture hold $edge min]
          set value [expr {$clock - $data + $margin}]
        }
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
  }
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {min max} {
        foreach end [sta::find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set key [list $name [get_name [get_property $end startpoint_clock]] clock_to_output $edge $side]
          set value [expr {[$end data_arrival_time] * 1e12}]
          if {![dict exists $figures $key] || $value == [::tcl::mathfunc::$side $value [dict get $figures $key]]} {
            dict set figures $key $value
          }
        }
      }
    }
  }
  return $figures
}

# port figures in ps under one set of constraints, keyed {port launch capture check edge figure}
# An input's arrival holds its delay and reference pin, and its requirement is the latest (setup) or earliest
# (hold) arrival that the worst endpoint accepts. An output's arrival is the block's own, and its requirement
# holds the output delay and reference pin.
proc port_figures {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    foreach edge {rise fall} {
      set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      foreach end [sta::find_timing_paths $option $port -path_delay min_max -group_path_count 80 -endpoint_path_count 4] {
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set key [list $name [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
          [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] $check $edge]
        if {$direction eq "input"} {
          set arrival [expr {[[[$end path] start_path] arrival] * 1e12}]
          set slack [expr {[$end slack] * 1e12}]
          set requirement [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
        } else {
          set arrival [expr {[$end data_arrival_time] * 1e12}]
          set requirement [expr {[$end data_required_time] * 1e12}]
        }
        foreach {figure value setup_worst hold_worst} [list arrival $arrival max min requirement $requirement min max] {
          set worst [expr {$check eq "setup" ? $setup_worst : $hold_worst}]
          set at [concat $key $figure]
          if {![dict exists $figures $at] || $value == [::tcl::mathfunc::$worst $value [dict get $figures $at]]} {
            dict set figures $at $value
          }
        }
      }
    }
  }
  return $figures
}

set step $::env(VIEW_CHECK_STEP)
set work $::env(VIEW_CHECK_WORK)
file mkdir $work

# project constraints on the routed netlist, as sign-off reads them
# The session runs in openroad with the LEFs, because the arrival helper leaves the macros out of the mean
# only where it finds them in the database. The parasitics are read again after the constraints, since the
# timer keeps the reduced nets from the helper's arrivals.
if {$step eq "project"} {
  foreach file $::env($::env(VIEW_CHECK_CORNER)_LIB_FILES) {
    read_liberty $file
  }
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design banksia_rop
  read_spef $::env(VIEW_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)
  read_spef $::env(VIEW_CHECK_SPEF)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set out [open $work/project.tsv.tmp w]
  dict for {key value} [port_figures] {
    puts $out [join [concat $key [format %.4f $value]] \t]
  }
  close $out
  file rename -force $work/project.tsv.tmp $work/project.tsv
  exit
}

# hand-off constraints on the routed netlist in plain sta, against the project's figures
if {$step eq "handoff"} {
  foreach file $::env(VIEW_CHECK_LIBS) {
    read_liberty $file
  }
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design banksia_rop
  read_spef $::env(VIEW_CHECK_SPEF)
  read_sdc $::env(VIEW_CHECK_SDC)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set handoff [port_figures]

  set project [dict create]
  set file [open $work/project.tsv]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      error "unread line in $work/project.tsv: $line"
    }
    dict set project [lrange $fields 0 5] [lindex $fields 6]
  }
  close $file
  if {![dict size $project] || ![dict size $handoff]} {
    error "nothing to compare: [dict size $project] project figures, [dict size $handoff] hand-off figures"
  }

  # comparison, worst difference by bus
  set tolerance $::env(VIEW_CHECK_TOLERANCE)
  set failures {}
  set largest 0.0
  set rows [dict create]
  dict for {key value} $project {
    lassign $key pin launch capture check edge figure
    regsub {\[\d+\]$} $pin {} group
    set row [list $group $launch $capture $check $figure]
    dict set rows $row bits $pin 1
    if {![dict exists $handoff $key]} {
      lappend failures "no hand-off figure for $key (project [format %.2f $value])"
      continue
    }
    set difference [expr {[dict get $handoff $key] - $value}]
    set largest [expr {max($largest, abs($difference))}]
    if {![dict exists $rows $row worst] || abs($difference) > abs([dict get $rows $row worst])} {
      dict set rows $row worst $difference
    }
    if {abs($difference) > $tolerance} {
      lappend failures "$key: hand-off [format %.2f [dict get $handoff $key]], project [format %.2f $value]"
    }
  }
  dict for {key value} $handoff {
    if {![dict exists $project $key]} {
      lappend failures "hand-off figure without a project figure: $key ([format %.2f $value])"
    }
  }

  set report [open $::env(VIEW_CHECK_REPORT) w]
  set lines [list "[file tail $::env(VIEW_CHECK_SDC)] against the project constraints, [file tail $::env(VIEW_CHECK_REPORT)], tolerance $tolerance ps"]
  lappend lines [format "%-16s %-11s %-11s %-6s %-12s %5s %9s" group launch capture check figure bits worst]
  foreach row [lsort [dict keys $rows]] {
    set worst -
    if {[dict exists $rows $row worst]} {
      set worst [format %.3f [dict get $rows $row worst]]
    }
    lappend lines [format "%-16s %-11s %-11s %-6s %-12s %5d %9s" {*}$row [dict size [dict get $rows $row bits]] $worst]
  }
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines "worst difference [format %.4f $largest] ps over [dict size $project] project figures"
  lappend lines [expr {[llength $failures] ? "constraint check FAILED: [llength $failures] figures" : "constraint check passed"}]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  exit [expr {[llength $failures] > 0}]
}

# block: netlist and parasitics at the corner, with the hand-off constraints
# The constraints come without their port drivers and with the slews that those give, so that no figure holds
# a driver's delay, which the chip times itself.
if {$step eq "block"} {
  foreach file $::env(VIEW_CHECK_LIBS) {
    read_liberty $file
  }
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design banksia_rop
  read_spef $::env(VIEW_CHECK_SPEF)
  read_sdc $::env(VIEW_CHECK_SDC)
  read_sdc $::env(VIEW_CHECK_SLEWS)
  set_propagated_clock [all_clocks]

  set figures [boundary]

  # clock latency at the register clock pins
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [get_property $clock sources]]
    set period [get_property $clock period]
    foreach pin [all_registers -clock $name -clock_pins] {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
              set path [$paths next]
              if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark]} {
                continue
              }
              if {$source ne $name || $mark ne [expr {$edge eq "rise" ? "^" : "v"}]} {
                continue
              }
              set key [list $port {} latency $edge $side]
              set value [expr {[$path arrival] * 1e12 - ($edge eq "rise" ? 0 : $period / 2)}]
              if {![dict exists $figures $key] || $value == [::tcl::mathfunc::$side $value [dict get $figures $key]]} {
                dict set figures $key $value
              }
            }
            $paths finish
          }
        }
      }
    }
  }

  set out [open $work/block.tsv w]
  dict for {key value} $figures {
    puts $out [join [concat $key [format %.4f $value]] \t]
  }
  close $out

  # wrapper and constraints for the model session
  set buses [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set out [open $work/wrapper.v w]
  puts $out "module view_check ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
  }
  puts $out "  banksia_rop u_block ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
  puts $out "endmodule"
  close $out

  set out [open $work/model.sdc w]
  foreach clock [all_clocks] {
    puts $out "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports [get_full_name [get_property $clock sources]]\]"
  }
  foreach port [get_ports -filter "direction == output" *] {
    set pin_load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    set wire_load [expr {[sta::port_ext_wire_cap $port max] * 1e15}]
    puts $out "set_load -pin_load $pin_load \[get_ports {[get_full_name $port]}\]"
    puts $out "set_load -wire_load $wire_load \[get_ports {[get_full_name $port]}\]"
  }
  set delays [dict create]
  dict for {key value} $figures {
    lassign $key pin clock kind
    if {$kind ne "latency"} {
      dict set delays $pin $clock 1
    }
  }
  dict for {pin clocks} $delays {
    foreach clock [dict keys $clocks] {
      set command [expr {[get_property [get_ports $pin] direction] eq "output" ? "set_output_delay" : "set_input_delay"}]
      puts $out "$command 0 -add_delay -clock $clock \[get_ports {$pin}\]"
    }
  }
  close $out
  exit
}

# model: the Liberty cell in the wrapper, ideal clocks at its pins, no derate
read_liberty $::env(VIEW_CHECK_MODEL)
read_verilog $work/wrapper.v
link_design view_check
read_sdc $work/model.sdc
set_propagated_clock [all_clocks]
set model [boundary]

# clock tree arcs, as written
set file [open $::env(VIEW_CHECK_MODEL)]
set pin ""
set type ""
while {[gets $file line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\S+);} $line -> type
  regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table
  if {[regexp {^\s*values\("([^"]*)"\);} $line -> values] && $type in {min_clock_tree_path max_clock_tree_path}} {
    if {![string is double -strict $values]} {
      error "unread clock tree figure at $pin: $line"
    }
    set side [string range $type 0 2]
    dict set model [list $pin {} latency [expr {$table eq "cell_rise" ? "rise" : "fall"}] $side] $values
  }
}
close $file

# comparison
# The models carry one clock-to-output per arc, the earliest at the fast corner and the latest at the slow one.
# Setup, hold and clock latency are compared at every corner.
set side $::env(VIEW_CHECK_SIDE)
set tolerance $::env(VIEW_CHECK_TOLERANCE)
set block [dict create]
set file [open $work/block.tsv]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "unread line in $work/block.tsv: $line"
  }
  dict set block [lrange $fields 0 4] [lindex $fields 5]
}
close $file

if {![dict size $block] || ![dict size $model]} {
  error "nothing to compare: [dict size $block] block figures, [dict size $model] model figures"
}

set failures {}
set largest 0.0
set rows [dict create]
set members [dict create]

proc tally {row name value} {
  global rows
  set values [expr {[dict exists $rows $row $name] ? [dict get $rows $row $name] : {}}]
  dict set rows $row $name [lappend values $value]
}

dict for {key value} $block {
  lassign $key pin clock kind edge figure_side
  regsub {\[\d+\]$} $pin {} group
  set row [list $group $clock $kind]
  dict set members $row $pin 1
  tally $row block $value
  if {$kind eq "clock_to_output" && $figure_side ne $side} {
    continue
  }
  if {![dict exists $model $key]} {
    lappend failures "no model figure for $key (block [format %.2f $value])"
    continue
  }
  set difference [expr {[dict get $model $key] - $value}]
  tally $row model [dict get $model $key]
  tally $row difference $difference
  set largest [expr {max($largest, abs($difference))}]
  if {abs($difference) > $tolerance} {
    lappend failures "$key: model [format %.2f [dict get $model $key]], block [format %.2f $value]"
  }
}
dict for {key value} $model {
  if {![dict exists $block $key]} {
    lappend failures "model arc without a block figure: $key"
  }
}

set report [open $::env(VIEW_CHECK_REPORT) w]
set header [format "%-16s %-11s %-16s %5s %9s %9s %9s %9s %8s" group clock figure bits "block low" "block high" "model low" "model high" "worst"]
foreach channel [list stdout $report] {
  puts $channel "view check of [file tail $::env(VIEW_CHECK_MODEL)], [expr {$side eq "min" ? "earliest" : "latest"}] clock-to-output, tolerance $tolerance ps"
  puts $channel $header
}
foreach row [lsort [dict keys $rows]] {
  lassign $row group clock kind
  set figures [dict get $rows $row]
  set cells {}
  foreach {name worst} {block min block max model min model max} {
    if {[dict exists $figures $name]} {
      lappend cells [format %.1f [::tcl::mathfunc::$worst {*}[dict get $figures $name]]]
    } else {
      lappend cells -
    }
  }
  set worst -
  if {[dict exists $figures difference]} {
    set worst [format %.2f [::tcl::mathfunc::max {*}[lmap value [dict get $figures difference] {expr {abs($value)}}]]]
  }
  set bits [dict size [dict get $members $row]]
  set line [format "%-16s %-11s %-16s %5d %9s %9s %9s %9s %8s" $group [expr {$clock eq "" ? "-" : $clock}] $kind $bits {*}$cells $worst]
  foreach channel [list stdout $report] {
    puts $channel $line
  }
}
foreach channel [list stdout $report] {
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
  puts $channel "worst difference [format %.4f $largest] ps over [dict size $block] block figures"
  puts $channel [expr {[llength $failures] ? "view check FAILED: [llength $failures] figures" : "view check passed"}]
}
close $report
exit [expr {[llength $failures] > 0}]
