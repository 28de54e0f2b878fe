#!/usr/bin/env tclsh
# usage: tclsh scripts/sdc_reader.tcl SDC LEF NETLIST TABLE

lassign $argv sdc_file lef_file netlist_file table_file
if {$table_file eq ""} {
  puts stderr "usage: tclsh sdc_reader.tcl SDC LEF NETLIST TABLE"
  exit 2
}

set errors {}
set rows {}
set clocks [dict create]
set line_number 0

proc complain {text} {
  global errors line_number
  lappend errors "line $line_number: $text"
}

# block pins from the LEF
set lef [open $lef_file]
set macro ""
set pin ""
set directions [dict create]
set uses [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    dict set directions $pin [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    dict set uses $pin [string tolower $use]
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $lef
if {$macro ne "banksia_rop" || ![dict size $directions]} {
  puts stderr "$lef_file: no pins of banksia_rop"
  exit 2
}
set signal_pins [lsort -dictionary [dict keys [dict filter $uses value signal clock]]]
foreach name [dict keys $directions] {
  if {![dict exists $uses $name]} {
    lappend signal_pins $name
  }
}

set input [open $netlist_file]
set netlist [read $input]
close $input

# objects
# A query returns a two-word list, the kind and its names. Wildcards and bus ranges are refused, because the
# hand-off file promises explicit names.
proc explicit {names} {
  foreach name $names {
    if {[regexp {[*?]|\[\d+:\d+\]} $name]} {
      complain "'$name' is a pattern, not an explicit name"
    }
  }
}

proc query_ports {args} {
  global directions
  if {[llength $args] != 1} {
    complain "get_ports takes one list of names, not '$args'"
    return [list @ports {}]
  }
  set names [lindex $args 0]
  explicit $names
  foreach name $names {
    if {![dict exists $directions $name]} {
      complain "port $name is not a pin of the block's LEF"
    }
  }
  list @ports $names
}

proc query_pins {args} {
  global netlist
  if {[llength $args] != 1} {
    complain "get_pins takes one list of names, not '$args'"
    return [list @pins {}]
  }
  set names [lindex $args 0]
  explicit $names
  foreach name $names {
    if {![regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
      complain "pin $name has no instance"
      continue
    }
    set at [string first "\\$instance " $netlist]
    if {$at < 0} {
      set at [string first " $instance (" $netlist]
    }
    if {$at < 0} {
      complain "instance $instance of pin $name is not in the netlist"
      continue
    }
    set end [string first ";" $netlist $at]
    if {[string first ".$pin\(" [string range $netlist $at $end]] < 0} {
      complain "instance $instance has no pin $pin in the netlist"
    }
  }
  list @pins $names
}

proc query_clocks {args} {
  global clocks
  set names [lindex $args 0]
  explicit $names
  foreach name $names {
    if {![dict exists $clocks $name]} {
      complain "clock $name is not defined above"
    }
  }
  list @clocks $names
}

proc query_lib_cells {args} {
  global netlist
  set names [lindex $args 0]
  foreach name $names {
    if {![regexp {^\*/([A-Za-z0-9_]+)$} $name -> cell]} {
      complain "library cell $name is not written as */CELL"
      continue
    }
    if {![regexp "\\n\\s*$cell\\s" $netlist]} {
      complain "library cell $cell is not used in the netlist"
    }
  }
  list @lib_cells $names
}

proc all_direction {direction} {
  global directions uses
  set names {}
  dict for {name side} $directions {
    if {$side eq $direction && (![dict exists $uses $name] || [dict get $uses $name] in {signal clock})} {
      lappend names $name
    }
  }
  list @ports $names
}

# arguments of one command, against its allowed flags and valued options
# Positional arguments come back in order; a number must be a plain decimal.
proc parse {command arguments flags options positions} {
  set parsed [dict create]
  set rest {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $flags} {
        dict set parsed $word 1
      } elseif {$word in $options} {
        incr at
        dict set parsed $word [lindex $arguments $at]
      } else {
        complain "$command does not accept $word"
      }
    } else {
      lappend rest $word
    }
  }
  if {[llength $rest] != [llength $positions]} {
    complain "$command takes [llength $positions] plain arguments ($positions), not [llength $rest]"
    return $parsed
  }
  foreach position $positions value $rest {
    if {$position eq "number" && ![string is double -strict $value]} {
      complain "$command: '$value' is not a literal number"
    }
    dict set parsed $position $value
  }
  return $parsed
}

proc object_of {command value kinds} {
  if {[llength $value] != 2 || [lindex $value 0] ni $kinds} {
    complain "$command: '$value' is not a query of [join $kinds { or }]"
    return {}
  }
  lindex $value 1
}

proc row {args} {
  global rows
  lappend rows [join $args \t]
}

# the accepted commands
proc create_clock {args} {
  global clocks
  set parsed [parse create_clock $args {} {-name -period} {ports}]
  if {![dict exists $parsed -period] || ![string is double -strict [dict get $parsed -period]]} {
    complain "create_clock needs a literal -period"
    return
  }
  set ports [object_of create_clock [dict get $parsed ports] @ports]
  set name [expr {[dict exists $parsed -name] ? [dict get $parsed -name] : [lindex $ports 0]}]
  dict set clocks $name [dict get $parsed -period]
  row clock $name [lindex $ports 0] [dict get $parsed -period]
}

proc set_clock_uncertainty {args} {
  set parsed [parse set_clock_uncertainty $args {-setup -hold} {} {number clocks}]
  set sides [lmap side {setup hold} {expr {[dict exists $parsed -$side] ? $side : [continue]}}]
  foreach clock [object_of set_clock_uncertainty [dict get $parsed clocks] @clocks] {
    row uncertainty $clock [join $sides ,] [dict get $parsed number]
  }
}

proc set_max_transition {args} {
  set parsed [parse set_max_transition $args {-clock_path} {} {number objects}]
  object_of set_max_transition [dict get $parsed objects] {@clocks @ports}
  row max_transition [dict get $parsed number]
}

proc set_case_analysis {args} {
  set parsed [parse set_case_analysis $args {} {} {value ports}]
  if {[dict get $parsed value] ni {0 1}} {
    complain "set_case_analysis takes 0 or 1"
  }
  foreach port [object_of set_case_analysis [dict get $parsed ports] @ports] {
    row case $port [dict get $parsed value]
  }
}

proc set_driving_cell {args} {
  set parsed [parse set_driving_cell $args {} {-lib_cell -pin} {ports}]
  foreach port [object_of set_driving_cell [dict get $parsed ports] @ports] {
    row driving_cell $port [dict get $parsed -lib_cell] [dict get $parsed -pin]
  }
}

proc set_load {args} {
  set parsed [parse set_load $args {} {} {number ports}]
  foreach port [object_of set_load [dict get $parsed ports] @ports] {
    row load $port [dict get $parsed number]
  }
}

proc port_delay {command direction arguments} {
  global directions
  set parsed [parse $command $arguments {-max -min -add_delay} {-clock -reference_pin} {number ports}]
  if {![dict exists $parsed -clock]} {
    complain "$command without -clock"
    return
  }
  set clock [dict get $parsed -clock]
  query_clocks [list $clock]
  set reference -
  if {[dict exists $parsed -reference_pin]} {
    set pins [object_of $command [dict get $parsed -reference_pin] @pins]
    if {[llength $pins] != 1} {
      complain "$command names [llength $pins] reference pins"
    }
    set reference [lindex $pins 0]
  }
  set sides [lmap side {min max} {expr {[dict exists $parsed -$side] ? $side : [continue]}}]
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach port [object_of $command [dict get $parsed ports] @ports] {
    if {[dict exists $directions $port] && [dict get $directions $port] ne $direction} {
      complain "$command on $port, which is an [dict get $directions $port]"
    }
    foreach side $sides {
      row ${direction}_delay $port $clock $side [dict get $parsed number] $reference
    }
  }
}

proc set_input_delay {args} {
  port_delay set_input_delay input $args
}

proc set_output_delay {args} {
  port_delay set_output_delay output $args
}

proc endpoints {command parsed} {
  set ends {}
  foreach option {-from -to -through} {
    if {[dict exists $parsed $option]} {
      lappend ends "$option [object_of $command [dict get $parsed $option] {@ports @clocks @pins}]"
    }
  }
  join $ends " "
}

proc set_max_delay {args} {
  set parsed [parse set_max_delay $args {-ignore_clock_latency} {-from -to -through} {number}]
  row max_delay [dict get $parsed number] [endpoints set_max_delay $parsed] \
    [expr {[dict exists $parsed -ignore_clock_latency] ? "ignore_clock_latency" : "-"}]
}

proc set_false_path {args} {
  set parsed [parse set_false_path $args {-setup -hold} {-from -to -through} {}]
  row false_path [expr {[dict exists $parsed -hold] ? "hold" : [dict exists $parsed -setup] ? "setup" : "both"}] \
    [endpoints set_false_path $parsed]
}

proc set_timing_derate {args} {
  set flags {-early -late -cell_delay -net_delay -cell_check}
  set parsed [parse set_timing_derate [lrange $args 0 end-1] $flags {} {number}]
  set last [lindex $args end]
  if {[llength $last] == 2 && [lindex $last 0] eq "@lib_cells"} {
    set cells [lindex $last 1]
  } else {
    set parsed [parse set_timing_derate $args $flags {} {number}]
    set cells -
  }
  set kinds [lmap flag {-cell_delay -net_delay -cell_check} {expr {[dict exists $parsed $flag] ? $flag : [continue]}}]
  row derate [expr {[dict exists $parsed -early] ? "early" : "late"}] [join $kinds ,] [dict get $parsed number] [join $cells]
}

# the file, one command at a time in an interpreter that knows only the commands above
# Tcl's own commands are hidden there, so variables, expr, sourced files and procedures are refused. Nothing
# here comes from OpenSTA: names are checked against the LEF and the netlist text.
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  $reader hide $command
}
foreach command {create_clock set_clock_uncertainty set_max_transition set_case_analysis set_driving_cell set_load
    set_input_delay set_output_delay set_max_delay set_false_path set_timing_derate} {
  $reader alias $command $command
}
$reader alias get_ports query_ports
$reader alias get_pins query_pins
$reader alias get_clocks query_clocks
$reader alias get_lib_cells query_lib_cells
$reader alias all_inputs all_direction input
$reader alias all_outputs all_direction output

set input [open $sdc_file]
set pending ""
set commands 0
while {[gets $input line] >= 0} {
  incr line_number
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  append pending $line \n
  if {![info complete $pending]} {
    continue
  }
  if {[catch {$reader eval $pending} message]} {
    complain "refused: [string trim [lindex [split $message \n] 0]]"
  }
  incr commands
  set pending ""
}
close $input
if {$pending ne ""} {
  complain "the file ends inside a command"
}

# every signal pin is a clock, a constant, or has a delay on some clock
set line_number end
set covered [dict create]
foreach line $rows {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock - case - input_delay - output_delay {
      dict set covered [lindex $fields [expr {[lindex $fields 0] eq "clock" ? 2 : 1}]] 1
    }
  }
}
foreach name $signal_pins {
  if {![dict exists $covered $name]} {
    complain "pin $name has no clock, constant or delay"
  }
}

set output [open $table_file.tmp w]
puts $output [join $rows \n]
close $output
foreach error $errors {
  puts "REFUSED $sdc_file $error"
}
puts "[file tail $sdc_file]: $commands commands, [llength $rows] constraints, [llength $signal_pins] block pins, [llength $errors] refused"
if {[llength $errors]} {
  file delete $table_file.tmp
  exit 1
}
file rename -force $table_file.tmp $table_file
