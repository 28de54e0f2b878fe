set odb_file [expr {[info exists ::env(UNIT_ODB)] ? $::env(UNIT_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set output [expr {[info exists ::env(UNIT_OUTPUT)] ? $::env(UNIT_OUTPUT) :
  "$::env(REPORTS_DIR)/[file rootname [file tail $odb_file]]_units"}]
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# units by the first level of the instance path, which hierarchical synthesis keeps in the flat names
set units {
  u_input_stage "input stage" u_input_queue "input queue" u_hazard "hazard tracker" u_issue "issue"
  u_converter "converter" u_directory "tile directory" gen_lane[0].u_lane "lane 0" gen_lane[1].u_lane "lane 1"
  gen_lane[2].u_lane "lane 2" gen_lane[3].u_lane "lane 3" u_write_back "write-back" u_tile_buffer "tile buffer"
  u_metadata "metadata" u_l2_engine "L2 engine" u_command "command control" u_regfile "register file and crossing"
  u_crossing "register file and crossing" u_core_reset "reset and test" u_fabric_reset "reset and test"
}

set unit [dict create]
set macros {}
set unowned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  set top [lindex [split $name /] 0]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {(^|/)(clkbuf|clkload|delaybuf)} $name]} {
    dict set unit $inst "clock tree"
  } elseif {[string match scan_* $name]} {
    dict set unit $inst "reset and test"
  } elseif {[string match spare_* $name]} {
    dict set unit $inst "spare cells"
  } elseif {[dict exists $units $top]} {
    dict set unit $inst [dict get $units $top]
  } else {
    lappend unowned $inst
  }
}

# Buffers added by repair and the top level's own gates carry no path, so each takes the most common unit of
# the cells it drives. One that drives only ports takes its driver's unit instead. Both passes repeat to follow
# chains of such buffers.
proc neighbour_unit {inst direction} {
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] eq $direction} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] eq $direction && [dict exists $::unit [$other getInst]]} {
        dict incr counts [dict get $::unit [$other getInst]]
      }
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  return $best
}

set without_path [llength $unowned]
set direction INPUT
while {[llength $unowned] > 0} {
  set left {}
  foreach inst $unowned {
    set found [neighbour_unit $inst $direction]
    if {$found eq ""} {
      lappend left $inst
    } else {
      dict set unit $inst $found
    }
  }
  if {[llength $left] < [llength $unowned]} {
    set direction INPUT
  } elseif {$direction eq "INPUT"} {
    set direction OUTPUT
  } else {
    break
  }
  set unowned $left
}
foreach inst $unowned {
  dict set unit $inst repair
}

# cell boxes for the picture, centres and areas for the table
set cells [open $output.cells w]
set die [$block getDieArea]
puts $cells "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $micron"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $cells "bound [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]"
  }
}
dict for {inst name} $unit {
  set box [$inst getBBox]
  if {$inst in $macros} {
    set name [string map {u_tile_buffer/u_ "" u_input_queue/u_ram_ "queue " /u_macro ""} [$inst getName]]
    puts $cells "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
    continue
  }
  puts $cells "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
  dict lappend xs $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  dict lappend ys $name [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  dict lappend areas $name [expr {[$box getDX] * [$box getDY] / double($micron * $micron)}]
}
close $cells

# table by unit, in the order of the data flow
set table [open $output.txt w]
puts $table "database $odb_file"
puts $table "cells without a path: $without_path, left as repair: [llength $unowned]"
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  puts $table [format "bound %-32s x %7.2f to %7.2f  y %7.2f to %7.2f" [$region getName] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
foreach inst $macros {
  set box [$inst getBBox]
  puts $table [format "macro %-32s x %7.2f to %7.2f  y %7.2f to %7.2f" [$inst getName] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
puts $table [format "%-26s %6s %8s %7s %7s %17s %17s" unit cells "um2" x y "x 10-90%" "y 10-90%"]
set order {}
foreach name [concat [dict values $units] {"spare cells" "clock tree" repair}] {
  if {$name ni $order} {
    lappend order $name
  }
}
foreach name $order {
  if {![dict exists $xs $name]} {
    continue
  }
  set x [lsort -real [dict get $xs $name]]
  set y [lsort -real [dict get $ys $name]]
  set count [llength $x]
  set low [expr {int(0.1 * $count)}]
  set high [expr {int(0.9 * $count)}]
  puts $table [format "%-26s %6d %8.1f %7.2f %7.2f %7.2f to %6.2f %7.2f to %6.2f" $name $count \
    [tcl::mathop::+ {*}[dict get $areas $name]] [expr {[tcl::mathop::+ {*}$x] / $count}] \
    [expr {[tcl::mathop::+ {*}$y] / $count}] [lindex $x $low] [lindex $x $high] [lindex $y $low] [lindex $y $high]]
}
close $table

exec klayout -zz -r [file dirname [info script]]/unit_picture.py -rd cells=$output.cells -rd picture=$output.png \
  -rd units=[join $order ,] >@ stdout 2>@ stderr
