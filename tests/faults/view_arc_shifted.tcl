# deliberate test bug: the rising clock-to-output of l2_req_valid is made 5 ps later in a timing model
# usage: tclsh tests/faults/view_arc_shifted.tcl MODEL.lib
set file [lindex $argv 0]
set input [open $file]
set lines [split [read $input] \n]
close $input

set pin ""
set table ""
set shifted 0
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$pin eq "l2_req_valid" && $table eq "cell_rise" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
    set later [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + 5.0}]}]
    lset lines $at "${indent}values(\"[join $later {, }]\");"
    set shifted 1
    break
  }
}
if {!$shifted} {
  error "$file has no cell_rise table at l2_req_valid"
}
set output [open $file w]
puts -nonewline $output [join $lines \n]
close $output
puts "moved the cell_rise table of l2_req_valid 5 ps later in $file"
