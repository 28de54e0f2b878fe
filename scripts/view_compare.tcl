#!/usr/bin/env tclsh
# usage: tclsh scripts/view_compare.tcl WORK MODEL TABLE SIDE TOLERANCE POINTS REPORT
# SIDE is latest for an SS model and earliest for an FF model. POINTS lists the context points, each
# DRIVER/INPUT_LOAD/OUTPUT_LOAD/TOLERANCE. Tolerances are in ps.

lassign $argv work model_file table_file side tolerance point_list report_file
set allowed [dict create]
foreach point $point_list {
  dict set allowed [join [lrange [split $point /] 0 2] /] [lindex [split $point /] 3]
}
set failures {}
set notes {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc load_figures {file width} {
  set figures [dict create]
  set input [open $file]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] ni [list [expr {$width + 1}] [expr {$width + 2}]] || ![string is double -strict [lindex $fields $width]]} {
      error "unread line in $file: $line"
    }
    dict set figures [lrange $fields 0 $width-1] [lindex $fields $width]
  }
  close $input
  return $figures
}

proc group_of {pin} {
  regsub {\[\d+\]$} $pin {} group
  return $group
}

# the constraints table: clocks and constants
set clock_pins [dict create]
set constants [dict create]
set input [open $table_file]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock {dict set clock_pins [lindex $fields 2] [lindex $fields 1]}
    case {dict set constants [lindex $fields 1] [lindex $fields 2]}
  }
}
close $input

# pins and arcs of the model, read from its text
set pins [dict create]
set supplies {}
set pin ""
set type ""
set input [open $model_file]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    lappend supplies $name
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    dict set pins $pin {}
  }
  if {[regexp {^\s*timing_type\s*:\s*"?([a-z_]+)"?\s*;} $line -> type] && $pin ne ""} {
    dict lappend pins $pin $type
  }
}
close $input
if {[lsort $supplies] ne {VDD VSS}} {
  fail "the model declares supplies '$supplies', not VDD and VSS"
}

# every model pin has an arc, or is a clock, a constant, or a pin that no path of the block reaches
set unreached [dict create]
set input [open $work/unreached.tsv]
while {[gets $input line] >= 0} {
  dict set unreached {*}[split $line \t]
}
close $input
set exempt {}
dict for {pin types} $pins {
  if {[llength $types]} {
    continue
  }
  if {[dict exists $clock_pins $pin]} {
    lappend exempt [list $pin "clock of [dict get $clock_pins $pin]"]
  } elseif {[dict exists $constants $pin]} {
    lappend exempt [list $pin "held at [dict get $constants $pin] by case analysis in this mode"]
  } elseif {[dict exists $unreached $pin]} {
    lappend exempt [list $pin "[dict get $unreached $pin] in the netlist"]
  } else {
    fail "model pin $pin has no arc"
  }
}
foreach pin [dict keys $clock_pins] {
  if {![dict exists $pins $pin]} {
    fail "clock $pin is not a pin of the model"
  } elseif {[lsearch -glob [dict get $pins $pin] *clock_tree_path] < 0} {
    fail "clock pin $pin has no clock tree arcs"
  }
}

# the block against the model, pin by pin
# The model holds one clock-to-output a pin and edge, so only the SIDE figure is compared.
set reference [load_figures $work/reference.tsv 4]
set model [load_figures $work/model.tsv 4]
set other [expr {$side eq "latest" ? "earliest" : "latest"}]
set rows [dict create]
set largest 0.0
dict for {key value} $reference {
  lassign $key pin clock figure edge
  if {$figure eq $other} {
    continue
  }
  set row [list [group_of $pin] $clock $figure]
  dict set rows $row bits $pin 1
  if {![dict exists $model $key]} {
    fail "$pin $figure $edge on $clock: block [format %.2f $value] ps, no arc in the model"
    continue
  }
  set difference [expr {[dict get $model $key] - $value}]
  set largest [expr {max($largest, abs($difference))}]
  if {![dict exists $rows $row worst] || abs($difference) > abs([dict get $rows $row worst])} {
    dict set rows $row worst $difference
  }
  if {abs($difference) > $tolerance} {
    fail "$pin $figure $edge on $clock: block [format %.2f $value] ps, model [format %.2f [dict get $model $key]] ps"
  }
}
dict for {key value} $model {
  lassign $key pin clock figure edge
  if {$figure ne $other && ![dict exists $reference $key]} {
    fail "$pin $figure $edge on $clock: model [format %.2f $value] ps, no path in the block"
  }
}

# context: the same chip flops around the block and around the model
set block_context [load_figures $work/context_block.tsv 5]
set model_context [load_figures $work/context_model.tsv 5]
set points [dict create]
set worst_context [dict create]
dict for {key value} $block_context {
  lassign $key point pin clock figure edge
  if {$figure eq $other} {
    continue
  }
  if {![dict exists $allowed $point]} {
    fail "context point $point is not among the points asked for"
    continue
  }
  dict incr points $point
  if {![dict exists $model_context $key]} {
    fail "context $point: $pin $figure $edge on $clock: block [format %.2f $value] ps, nothing through the model"
    continue
  }
  set difference [expr {[dict get $model_context $key] - $value}]
  if {![dict exists $worst_context $point] || abs($difference) > abs([lindex [dict get $worst_context $point] 0])} {
    dict set worst_context $point [list $difference $pin $figure]
  }
  if {abs($difference) > [dict get $allowed $point]} {
    fail "context $point: $pin $figure $edge on $clock: block [format %.2f $value] ps, model [format %.2f [dict get $model_context $key]] ps"
  }
}
dict for {key value} $model_context {
  lassign $key point pin clock figure edge
  if {$figure ne $other && ![dict exists $block_context $key]} {
    fail "context $point: $pin $figure $edge on $clock: model [format %.2f $value] ps, nothing through the block"
  }
}

# report
set lines [list "view check of [file tail $model_file] ($side clock-to-output), tolerance $tolerance ps"]
lappend lines [format "%-18s %-11s %-9s %5s %9s" group clock figure bits worst]
foreach row [lsort [dict keys $rows]] {
  set worst [expr {[dict exists $rows $row worst] ? [format %.4f [dict get $rows $row worst]] : "-"}]
  lappend lines [format "%-18s %-11s %-9s %5d %9s" {*}$row [dict size [dict get $rows $row bits]] $worst]
}
foreach pin $exempt {
  lappend lines "no arc: [lindex $pin 0], [lindex $pin 1]"
}
lappend lines [format "%-16s %9s %7s %9s  %s" "context point" tolerance figures worst where]
foreach point [lsort -dictionary [dict keys $points]] {
  lassign [expr {[dict exists $worst_context $point] ? [dict get $worst_context $point] : {- - -}}] worst pin figure
  lappend lines [format "%-16s %9s %7d %9s  %s %s" $point [dict get $allowed $point] [dict get $points $point] \
    [expr {$worst eq "-" ? "-" : [format %.3f $worst]}] $pin $figure]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines "worst difference [format %.4f $largest] ps over [dict size $rows] groups, [dict size $reference] block figures"
lappend lines [expr {[llength $failures] ? "view check FAILED: [llength $failures] figures" : "view check passed"}]

set output [open $report_file w]
puts $output [join $lines \n]
close $output
set shown 0
foreach line $lines {
  if {[string match "FAIL *" $line] && [incr shown] > 30} {
    continue
  }
  puts $line
}
if {$shown > 30} {
  puts "([expr {$shown - 30}] more FAIL lines in $report_file)"
}
exit [expr {[llength $failures] > 0}]
