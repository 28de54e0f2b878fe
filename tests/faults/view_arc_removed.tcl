# deliberate test bug: the setup arc of se_data[5] is taken out of a timing model
# usage: tclsh tests/faults/view_arc_removed.tcl MODEL.lib
set file [lindex $argv 0]
set input [open $file]
set lines [split [read $input] \n]
close $input

set pin ""
set start -1
set removed 0
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin ne "se_data\[5\]"} {
    continue
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set start $at
    set depth 0
  }
  if {$start >= 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[string match "*timing_type : setup_rising;*" $line]} {
      set setup 1
    }
    if {$depth == 0} {
      if {[info exists setup]} {
        set lines [lreplace $lines $start $at]
        set removed [expr {$at - $start + 1}]
        break
      }
      set start -1
    }
  }
}
if {!$removed} {
  error "$file has no setup arc at se_data\[5\]"
}
set output [open $file w]
puts -nonewline $output [join $lines \n]
close $output
puts "removed the setup_rising arc of se_data\[5\] ($removed lines) from $file"
