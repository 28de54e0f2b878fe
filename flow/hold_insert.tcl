source $::env(BANKSIA_FLOW)/scenes.tcl
source $::env(BANKSIA_FLOW)/clock_repair.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set out $::env(HOLD_DIR)
set floor $::env(HOLD_FLOOR_PS)
set target $::env(HOLD_TARGET_PS)
set guard $::env(SETUP_GUARD_PS)
set stage_delay $::env(HOLD_STAGE_DELAY_PS)
set delay_cell $::env(HOLD_STAGE_CELL)
set tolerance 0.5
set started [clock seconds]

load_scenes $::env(HOLD_ODB) {SS FF} $::env(HOLD_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets rerouted from the start, named by a pin of theirs (instance/pin, as the database or the timer writes the
# instance) since net names change with a rebuild
set reroute_pins {}
foreach file [list $::env(HOLD_REROUTE_PINS) $out/reroute_pins.txt] {
  if {$file ne "" && [file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
        lappend reroute_pins $name
      }
    }
    close $channel
  }
}
set reroute_nets {}
foreach name $reroute_pins {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" && [sta::find_instance $inst_name] ne "NULL"} {
    set inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 972 "reroute pin $name: no instance [string range $name 0 [expr {$split - 1}]]"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 973 "reroute pin $name: no such pin or no net on it"
  }
  lappend reroute_nets [[$iterm getNet] getName]
  puts "hold insert: $name is on [[$iterm getNet] getName], rerouted from the start"
}

# pins of every signal net with the place and orientation of each cell
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set setup_start [endpoints_below $guard max {func_SS shift_SS}]
remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
set edits [open $out/reports/hold_edits.tsv w]
puts $edits "round\tinstance\tcell\tendpoint\thold_ps\tmodes"

# load split on nets with a pin above 95% of its slew or capacitance limit
# A faster flavour of the driver does not mend a net that carries too much load. The driver gets a twin of its
# own cell on the same inputs, and the twin takes the half of the loads on the far side of the loads' longer
# axis. A data twin is placed at its loads' centre. A clock-tree net whose loads see more than 95% of the tree's
# 60 ps is split the same way, with its twin on the leaf's input net so that the registers keep their number of
# stages; a clock twin is placed beside the leaf it copies, so that the tree net feeding both gains one input
# pin and no wire, and the tree's 60 ps holds on that net as well as on the two halves. Clock nets are split in
# the first pass only, so that the second pass plans its delay stages on the arrivals that the route keeps.
set split_nets [dict create]
dict for {pin fields} [pins_over_ceiling 0.95 [scene_names]] {
  set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
  dict set split_nets [$net getName] $net
}
foreach entry [expr {$::env(HOLD_SPLIT_CLOCKS) ? [clock_tree_drivers] : {}}] {
  lassign $entry inst output
  if {[load_slew $output] > 0.95 * 60} {
    dict set split_nets [[$output getNet] getName] [$output getNet]
  }
}
set split 0
dict for {name net} $split_nets {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    utl::error FLW 980 "net $name is above the slew or capacitance ceiling and its driver [$inst getName] is no buffer"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set middle [lindex $sorted $half $axis]
  set moved [expr {$driver_position < $middle ? [lrange $sorted $half end] : [lrange $sorted 0 [expr {$half - 1}]]}]

  set prefix [expr {[$net getSigType] eq "CLOCK" ? "clkbuf_split_post_" : "split_"}]
  incr split
  while {[$block findInst $prefix$split] ne "NULL" || [$block findNet $prefix${split}_net] ne "NULL"} {
    incr split
  }
  set twin [odb::dbInst_create $block $master $prefix$split]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set twin_net [odb::dbNet_create $block $prefix${split}_net]
  $twin_net setSigType [$net getSigType]
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  if {[$net getSigType] eq "CLOCK"} {
    lassign [$inst getLocation] twin_x twin_y
  } else {
    set twin_x [expr {$sum_x / [llength $moved]}]
    set twin_y [expr {$sum_y / [llength $moved]}]
  }
  $twin setLocation $twin_x $twin_y
  $twin setPlacementStatus PLACED
  puts $edits [join [list 0 [$twin getName] [$master getName] "split of $name" [llength $moved] ""] \t]
  puts "hold insert: $name split, [llength $moved] of [llength $loads] loads on [$twin getName] ([$master getName])"
}

# delay stages, the plan's first, then again wherever the target is still missed
# A miss from a port gets its stage at the port, ahead of every load, and a miss from a register a stage ahead
# of its endpoint alone.
# An endpoint that already meets the floor and has no setup room for a stage is kept as it is.
set stages [dict create]
set kept [dict create]
set inserted 0
for {set round 1} {$round <= 6} {incr round} {
  set misses [dict filter [endpoints_below $target min [scene_names]] script {pin fields} {
    expr {![dict exists $kept $pin]}
  }]
  puts [format "hold round %d: %d endpoints below %.1f ps" $round [dict size $misses] $target]
  if {![dict size $misses]} {
    break
  }
  set ports {}
  dict for {pin fields} $misses {
    set modes [join [lsort -unique [lmap scene [dict get $fields scenes] {lindex [split $scene _] 0}]] +]
    set start [sta::find_pin [dict get $fields start]]
    if {[$start is_top_level_port]} {
      dict set ports [dict get $fields start] [list $pin [dict get $fields slack] $modes]
      continue
    }
    set endpoint [sta::find_pin $pin]
    set room 1
    foreach scene {func_SS shift_SS} {
      foreach end [find_timing_paths -path_delay max -scenes $scene -to $endpoint -group_path_count 1] {
        if {[get_property $end slack] - $stage_delay < $guard} {
          set room 0
          set line [format "%s: hold %.2f ps, and another stage would leave %.2f ps of setup in %s" $pin \
            [dict get $fields slack] [expr {[get_property $end slack] - $stage_delay}] $scene]
        }
      }
    }
    if {!$room && [dict get $fields slack] >= $floor} {
      dict set kept $pin $line
      puts "hold insert: kept above the floor, $line"
      continue
    }
    if {!$room} {
      utl::error FLW 979 $line
    }
    lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
    set name hold_[incr inserted]
    insert_buffer -buffer_cell $delay_cell -load_pins $endpoint -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    dict set stages $pin [expr {[dict exists $stages $pin] ? [dict get $stages $pin] + 1 : 1}]
    set name [driver_name [[sta::sta_to_db_pin $endpoint] getNet]]
    puts $edits [join [list $round $name $delay_cell $pin [format %.2f [dict get $fields slack]] $modes] \t]
  }
  dict for {port fields} $ports {
    lassign $fields pin slack modes
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name hold_[string map {[ _ ] {}} $port]_$round
    insert_buffer -buffer_cell $delay_cell -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 1.0}]] \
      -buffer_name $name -net_name ${name}_net
    dict set stages $port [expr {[dict exists $stages $port] ? [dict get $stages $port] + 1 : 1}]
    puts $edits [join [list $round $name $delay_cell "port $port" [format %.2f $slack] $modes] \t]
  }
}
close $edits
set left [dict filter [endpoints_below $target min [scene_names]] script {pin fields} {
  expr {![dict exists $kept $pin] || [dict get $fields slack] < $floor}
}]
if {[dict size $left]} {
  utl::error FLW 974 "[dict size $left] endpoints stay below $target ps after six rounds"
}

# setup guard in both modes
# No endpoint may go below the guard that was above it, and none below it may lose more than the tolerance.
set failures {}
dict for {pin fields} [endpoints_below $guard max {func_SS shift_SS}] {
  set slack [dict get $fields slack]
  if {![dict exists $setup_start $pin]} {
    lappend failures [format "%s setup %.2f ps in %s, was above %.1f" $pin $slack [dict get $fields scenes] $guard]
  } elseif {$slack < [dict get $setup_start $pin slack] - $tolerance} {
    lappend failures [format "%s setup %.2f ps in %s, was %.2f" $pin $slack [dict get $fields scenes] \
      [dict get $setup_start $pin slack]]
  }
}
puts "hold insert: [dict size $stages] endpoints or ports staged, setup [scene_slacks max], hold [scene_slacks min]"
foreach line [lrange $failures 0 19] {
  puts "  setup guard: $line"
}
if {[llength $failures]} {
  utl::error FLW 975 "[llength $failures] setup endpoints pushed past the guard by the delay stages"
}

# only the new cells move, each with a free site on either side
# A new cell abutting a scan flop once left its SE pin without an access point (DRT-1231).
set added [lmap inst [$block getInsts] {expr {[dict exists $placed_before [$inst getName]] ? [continue] : $inst}}]
if {[llength $added]} {
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new wires for each net whose pins changed or moved and for the listed nets
# The router's incremental mode follows the nets changed in this session, so the edits and their route are
# one step.
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins && $name ni $reroute_nets} {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold insert: $changed nets rerouted, [llength $added] cells added"
global_route -end_incremental -congestion_report_file $out/reports/hold_congestion.rpt

# The router can stop with DRT-1231 (a pin without access point) on a net that kept its wires. Its messages go
# to a report of their own, the pins that it names are written out as instance and pin, and the make target
# runs the step again with their nets rerouted from the start. A second route in the same session went wrong
# (14,890 violations after its first pass).
set route_report $out/reports/hold_route.log
set route [list detailed_route -output_drc $out/reports/hold_drc.rpt -output_maze $out/maze.log -verbose 1]
if {[catch {tee -file $route_report $route} message]} {
  set channel [open $route_report]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set listed [open $out/reroute_pins.txt a]
  foreach {line pin} $pins {
    puts $listed $pin
  }
  close $listed
  utl::error FLW 977 "detailed route stopped with $message, [expr {[llength $pins] / 2}] pins without access point written to $out/reroute_pins.txt"
}
set report [open $out/reports/hold_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "hold insert: $violations routing violations in [file tail $out/reports/hold_drc.rpt]"

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {$violations || ![design_is_routed]} {
  write_db $out/hold_failed.odb
  utl::error FLW 976 "detailed routing left $violations violations or unrouted nets, see $out/reports/hold_drc.rpt"
}

write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
puts "hold insert took [expr {[clock seconds] - $started}] s"
