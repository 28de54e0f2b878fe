# both corners in one session, so that the register nearest the mean clock arrival is chosen for SS and FF together
define_corners SS FF
foreach {corner libraries} [list SS $::env(WC_LIB_FILES) FF $::env(BC_LIB_FILES)] {
  foreach file $libraries {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# project constraints as sign-off reads them
set source $::env(HANDOFF_SDC_SOURCE)
set ::clock_tree_built 1
read_sdc $source

# chosen reference pins, and how far each lies from the mean at each corner
set reference_pins [dict create]
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.+)$} $key -> clock pin
  if {[dict exists $reference_pins $clock] && [dict get $reference_pins $clock] ne $pin} {
    error "$clock has two reference pins, [dict get $reference_pins $clock] and $pin"
  }
  dict set reference_pins $clock $pin
  lassign [::clock_arrival::measure $clock] name registers means
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set corners [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
  foreach {corner time} $corners {
    puts [format "%s %s at %s: %.3f ps, mean %.3f ps" $clock $pin $corner [expr {$time * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
  }
}

# object queries of the source, answered from the loaded design as explicit name lists
# A result is a two-word list whose first word names the kind of object, so that the writer below can print it
# again as a query of those exact names.
proc found_ports {args} {
  set names [lmap port [get_ports {*}$args] {get_full_name $port}]
  if {![llength $names]} {
    error "get_ports $args matches no port"
  }
  list @ports [lsort -dictionary -unique $names]
}

proc found_clocks {args} {
  list @clocks [lsort -unique [lmap clock [get_clocks {*}$args] {get_name $clock}]]
}

proc every_clock {} {
  list @clocks [lsort -unique [lmap clock [all_clocks] {get_name $clock}]]
}

proc found_lib_cells {args} {
  list @lib_cells [lsort -unique [lmap cell [get_lib_cells {*}$args] {get_name $cell}]]
}

proc clock_period {object property} {
  if {[lindex $object 0] ne "@clocks" || [llength [lindex $object 1]] != 1 || $property ne "period"} {
    error "get_property $object $property is not a clock period"
  }
  get_property [get_clocks [lindex $object 1]] period
}

proc mean_arrival_pin {clock} {
  global reference_pins
  if {![dict exists $reference_pins $clock]} {
    error "no reference pin was chosen for $clock"
  }
  list -clock $clock -reference_pin [list @pins [list [dict get $reference_pins $clock]]]
}

# one argument in its hand-off form
# Numbers are printed to ten digits, so that a product such as 0.2 * 943 reads 188.6.
proc handoff_word {word} {
  if {[llength $word] == 2 && [lindex $word 0] eq "@all"} {
    return "\[[lindex $word 1]\]"
  }
  if {[llength $word] == 2 && [string match @* [lindex $word 0]]} {
    lassign $word kind names
    foreach name $names {
      if {[regexp {[\s{}\\*?]} $name]} {
        error "$name cannot be written as an explicit name"
      }
    }
    switch -- $kind {
      @ports {set command get_ports}
      @pins {set command get_pins}
      @clocks {set command get_clocks}
      @lib_cells {
        set command get_lib_cells
        set names [lmap name $names {string cat */ $name}]
      }
    }
    if {[llength $names] <= 6} {
      return "\[$command {[join $names]}\]"
    }
    set lines {}
    for {set at 0} {$at < [llength $names]} {incr at 6} {
      lappend lines "  [join [lrange $names $at [expr {$at + 5}]]]"
    }
    return "\[$command \{\n[join $lines \n]\n\}\]"
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format %.10g $word]
  }
  if {[regexp {[\s\[\]{}$;"\\]} $word]} {
    error "'$word' is not a plain word"
  }
  return $word
}

proc write_command {command args} {
  global lines
  lappend lines [join [concat $command [lmap word $args {handoff_word $word}]]]
}

# the source evaluated command by command in an interpreter that knows only these words
# Variables and arithmetic are resolved there. A command that the list does not name stops the generator.
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ni {set expr list lindex llength concat}} {
    $reader hide $command
  }
}
foreach command {create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_max_transition set_case_analysis set_driving_cell set_input_transition set_load set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
    set_timing_derate} {
  $reader alias $command write_command $command
}
$reader alias get_ports found_ports
$reader alias get_clocks found_clocks
$reader alias all_clocks every_clock
$reader alias get_lib_cells found_lib_cells
$reader alias get_property clock_period
$reader alias at_mean_arrival mean_arrival_pin
$reader alias all_inputs list @all all_inputs
$reader alias all_outputs list @all all_outputs
$reader alias source list

set input [open $source]
set text [read $input]
close $input
set lines {}
set pending ""
set chosen_noted {}
foreach line [split [string trimright $text \n] \n] {
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend lines $line
    continue
  }
  append pending $line \n
  if {![info complete $pending]} {
    continue
  }
  set command [string trim $pending]
  set pending ""
  if {[regexp {^source\s} $command]} {
    continue
  }
  foreach {clock pin} $reference_pins {
    if {[string match "*at_mean_arrival $clock\\\]*" $command] && $clock ni $chosen_noted} {
      lappend chosen_noted $clock
      lappend lines "# $pin is the $clock register nearest the mean clock arrival at SS and FF"
    }
  }
  $reader eval $command
}
if {$pending ne ""} {
  error "the source ends inside a command"
}

# nothing of the sign-off installation or of the session may remain
set result [join $lines \n]
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built get_property -filter expr} {
  if {[string first $word $result] >= 0} {
    error "the hand-off constraints still hold '$word'"
  }
}

set output [open $::env(HANDOFF_SDC).tmp w]
puts $output "# generated by flow/handoff_sdc.tcl from the [file rootname [file tail $source]] constraints and the routed database"
puts $output $result
close $output
file rename -force $::env(HANDOFF_SDC).tmp $::env(HANDOFF_SDC)
