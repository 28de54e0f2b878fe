source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set step $::env(INTEGRATION_STEP)
set out $::env(INTEGRATION_DIR)
file mkdir $out/reports
set started [clock seconds]

# Hold is repaired to this estimate on the start's parasitics. New nets have no parasitics until the check
# extracts them, and the flow's extraction read up to 1 ps away from sign-off's on release 1.0, so the estimate
# keeps 3 ps above the 10 ps floor.
set hold_target 13.0
set hold_floor 10.0
set setup_floor 10.0

# one BUFx2 stage at SS with a short net, rounded up, for the setup that a delay stage costs
set stage_delay_ss 25.0
set delay_cell BUFx2_ASAP7_75t_R

# libraries of one corner or of SS and FF
set corners [split $::env(INTEGRATION_CORNERS) " "]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libraries [expr {$corner eq "SS" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
  foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}
read_db $::env(INTEGRATION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# The check extracts the new wires as the flow's final report does. A database written after extraction lost
# wires in the GDS, so the session that extracts writes none.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/6_final.spef
  puts "extraction took [expr {[clock seconds] - $started}] s"
  exit
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $::env(INTEGRATION_SPEF)
  } else {
    read_spef $::env(INTEGRATION_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(INTEGRATION_SDC)
set_propagated_clock [all_clocks]

# worst slack of each endpoint at or below a bound, in ps
proc endpoints_below {bound side {from {}} {to {}}} {
  set options [list -path_delay $side -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $::corners] > 1} {
    lappend options -scenes [lmap corner $::corners {sta::find_scene $corner}]
  }
  if {[llength $from]} {
    lappend options -from [get_pins -quiet $from]
  }
  if {[llength $to]} {
    lappend options -to [get_pins -quiet $to]
  }
  set found [dict create]
  foreach end [find_timing_paths {*}$options] {
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    set pin [get_full_name $endpoint]
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack [get_full_name $startpoint] $endpoint $startpoint]
    }
  }
  return $found
}

# every pin of both trees, which the data slew leaves out
proc clock_tree_pins {} {
  set pending [lmap port {core_clk fabric_clk} {[[ord::get_db_block] findBTerm $port] getNet}]
  set pins [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# data pins above a slew, {pin slew object}, worst first
proc data_slews_above {ceiling} {
  set clock_pins [clock_tree_pins]
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $ceiling} {
      lappend found [list $name $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc driver_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

source [file join [file dirname [info script]] risk_paths.tcl]

proc risk_slacks {} {
  set slacks [dict create]
  dict for {group fields} $::risk_groups {
    set worst 1e9
    foreach part [dict get $fields parts] {
      lassign $part from to
      set options [list -path_delay max -to [get_pins -quiet $to] -group_path_count 1 -endpoint_path_count 1]
      if {[llength $from]} {
        lappend options -from [get_pins -quiet $from]
      }
      foreach end [find_timing_paths {*}$options] {
        set worst [expr {min($worst, [get_property $end slack])}]
      }
    }
    dict set slacks $group $worst
  }
  return $slacks
}

# plan: flavours for the slew and the setup that each endpoint can give, functional mode at SS
# A driver whose data pins read above the ceiling goes back to its flavour in the routed database, and the
# drivers of its inputs follow while the pin stays above it.
if {$step eq "plan"} {
  set ceiling $::env(INTEGRATION_SLEW_CEILING_PS)
  set routed [dict create]
  set table [open $::env(INTEGRATION_SWAPS)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 2]
    if {![dict exists $routed $name]} {
      dict set routed $name [lindex $fields 3]
    }
  }
  close $table

  set restored [dict create]
  set risk_start [risk_slacks]
  for {set round 1} {$round <= 4} {incr round} {
    set over [data_slews_above $ceiling]
    puts [format "slew round %d: %d data pins above %.1f ps%s" $round [llength $over] $ceiling \
      [expr {[llength $over] ? [format ", worst %s %.1f ps" {*}[lrange [lindex $over 0] 0 1]] : ""}]]
    if {![llength $over]} {
      break
    }
    set changed 0
    foreach entry $over {
      set driver [driver_of [lindex $entry 2]]
      set candidates [list $driver]
      if {$round > 1} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
              if {[$other isOutputSignal]} {
                lappend candidates [$other getInst]
              }
            }
          }
        }
      }
      foreach inst $candidates {
        set name [$inst getName]
        if {[dict exists $routed $name] && [[$inst getMaster] getName] ne [dict get $routed $name]} {
          dict set restored $name [list [[$inst getMaster] getName] [dict get $routed $name] [lindex $entry 0]]
          replace_cell $name [dict get $routed $name]
          incr changed
        }
      }
    }
    if {!$changed} {
      utl::error FLW 961 "[llength $over] data pins stay above $ceiling ps with no swapped driver or fan-in left"
    }
  }
  if {[llength [data_slews_above $ceiling]]} {
    utl::error FLW 962 "data pins stay above $ceiling ps after four rounds"
  }

  set plan [open $out/reports/plan.tsv w]
  dict for {name fields} $restored {
    puts $plan [join [concat flavour $name $fields] \t]
  }
  foreach {pin fields} [endpoints_below 200.0 max] {
    puts $plan [join [list setup $pin [format %.3f [lindex $fields 0]]] \t]
  }
  dict for {group slack} [risk_slacks] {
    puts $plan [join [list risk $group [format %.3f [dict get $risk_start $group]] [format %.3f $slack]] \t]
  }
  close $plan
  puts "plan: [dict size $restored] flavours restored, written to $out/reports/plan.tsv"
  puts "plan took [expr {[clock seconds] - $started}] s"
  exit
}

# check: the floors of the stage at one corner in one mode
if {$step eq "check"} {
  set label "$::env(INTEGRATION_MODE) [lindex $corners 0]"
  set misses {}
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "%s: setup WNS %.2f ps, hold WNS %.2f ps" $label $setup $hold]
  set figures [open $out/reports/check_$::env(INTEGRATION_MODE)_[lindex $corners 0].tsv w]
  puts $figures "setup_ps\t[format %.3f $setup]"
  puts $figures "hold_ps\t[format %.3f $hold]"
  if {$hold < $hold_floor} {
    lappend misses [format "hold %.2f ps below %.1f" $hold $hold_floor]
    foreach {pin fields} [endpoints_below $hold_floor min] {
      puts [format "  hold %.2f ps at %s from %s" [lindex $fields 0] $pin [lindex $fields 1]]
    }
  }
  if {[lindex $corners 0] eq "SS" && $setup < $setup_floor} {
    lappend misses [format "setup %.2f ps below %.1f" $setup $setup_floor]
  }
  set ceiling $::env(INTEGRATION_SLEW_CEILING[expr {[lindex $corners 0] eq "FF" ? "_FF" : ""}]_PS)
  set over [data_slews_above $ceiling]
  set worst_slew [expr {[llength $over] ? [lindex $over 0 1] : 0.0}]
  puts $figures "data_pins_above_ceiling\t[llength $over]"
  if {[llength $over]} {
    lappend misses [format "%d data pins above %.1f ps, worst %s %.1f ps" [llength $over] $ceiling \
      {*}[lrange [lindex $over 0] 0 1]]
  }
  if {$::env(INTEGRATION_MODE) eq "func" && [lindex $corners 0] eq "SS"} {
    set start [dict create]
    set plan [open $::env(INTEGRATION_PLAN)]
    while {[gets $plan line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "risk"} {
        dict set start [lindex $fields 1] [lindex $fields 2]
      }
    }
    close $plan
    dict for {group slack} [risk_slacks] {
      puts [format "risk group %s: %.2f ps, %.2f ps before the stage" $group $slack [dict get $start $group]]
      puts $figures "risk_${group}_ps\t[format %.3f $slack]"
      if {$slack < [dict get $start $group]} {
        lappend misses [format "risk group %s lost %.2f ps" $group [expr {[dict get $start $group] - $slack}]]
      }
    }
  }
  close $figures
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $out/reports/check_$::env(INTEGRATION_MODE)_[lindex $corners 0]_hold.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $out/reports/check_$::env(INTEGRATION_MODE)_[lindex $corners 0]_setup.rpt
  if {[llength $misses]} {
    utl::error FLW 963 "$label: [join $misses {; }]"
  }
  puts "$label: every floor met"
  exit
}

# recover: the new wires can take setup from paths that they pass, through their coupling to clock and data
# nets. Cells on such a path go back to their flavour in the routed database while the worst setup at SS is
# below the floor and its margin or a risk group is below its slack before the stage.
if {$step eq "recover"} {
  set setup_target [expr {$setup_floor + 0.5}]
  set routed [dict create]
  set table [open $::env(INTEGRATION_SWAPS)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $routed [lindex $fields 2]]} {
      dict set routed [lindex $fields 2] [lindex $fields 3]
    }
  }
  close $table
  set start [dict create]
  set plan [open $::env(INTEGRATION_PLAN)]
  while {[gets $plan line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "risk"} {
      dict set start [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $plan
  set ss [sta::find_scene SS]
  set edits [open $out/reports/edits.tsv a]

  # cells of each path below its floor with their reason
  # A path end does not survive the next search or a netlist edit, so each is read at once.
  proc collect {ends label floor} {
    upvar restore restore
    upvar routed routed
    set count 0
    foreach end $ends {
      if {[get_property $end slack] >= $floor} {
        continue
      }
      incr count
      set reason [format "%s, setup %.2f ps at %s" $label [get_property $end slack] \
        [get_full_name [get_property $end endpoint]]]
      foreach point [get_property $end points] {
        set name [get_full_name [[get_property $point pin] instance]]
        if {[dict exists $routed $name] && ![dict exists $restore $name]} {
          dict set restore $name $reason
        }
      }
    }
    return $count
  }

  for {set round 1} {$round <= 10} {incr round} {
    set restore [dict create]
    set missed [collect [find_timing_paths -path_delay max -scenes $ss -slack_max $setup_target \
      -group_path_count 20 -endpoint_path_count 1] "setup floor" $setup_target]
    dict for {group fields} $risk_groups {
      foreach part [dict get $fields parts] {
        lassign $part from to
        set options [list -path_delay max -scenes $ss -to [get_pins -quiet $to] -group_path_count 1 \
          -endpoint_path_count 1]
        if {[llength $from]} {
          lappend options -from [get_pins -quiet $from]
        }
        incr missed [collect [find_timing_paths {*}$options] "risk group $group" [dict get $start $group]]
      }
    }
    puts [format "recover round %d: %d paths below their floor, setup WNS SS %.2f ps" $round $missed \
      [expr {[sta::worst_slack_scene $ss max] * 1e12}]]
    if {!$missed} {
      break
    }
    set changed 0
    dict for {name reason} $restore {
      set master [[[sta::find_instance $name] cell] name]
      if {$master eq [dict get $routed $name]} {
        continue
      }
      replace_cell $name [dict get $routed $name]
      puts $edits [join [list flavour $name $master [dict get $routed $name] $reason] \t]
      incr changed
    }
    if {!$changed} {
      utl::error FLW 967 "$missed paths stay below their floor with no cell left to restore"
    }
  }
  close $edits
  if {[sta::worst_slack_scene $ss max] * 1e12 < $setup_target} {
    utl::error FLW 968 "setup stays below $setup_target ps after ten rounds"
  }
  dict for {group slack} [risk_slacks] {
    puts [format "recover: risk group %s %.2f ps, %.2f ps before the stage" $group $slack [dict get $start $group]]
  }
  write_db $out/6_final.odb
  deleteRoutingObstructions
  write_def $out/6_final.def
  write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
  puts "recover took [expr {[clock seconds] - $started}] s"
  exit
}

# repair: the plan's flavours, then delay stages for hold in shift mode at SS and FF
# Shift mode times every hold check of the functional mode as well, with scan_en free.
set plan [dict create flavour {} setup {}]
set table [open $::env(INTEGRATION_PLAN)]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set plan [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
}
close $table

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

remove_fillers
global_route -start_incremental
set pins_before [net_pins]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
set edits [open $out/reports/edits.tsv w]
puts $edits "edit\tinstance\tfrom\tto\treason"

dict for {name fields} [dict get $plan flavour] {
  lassign $fields from to pin
  replace_cell $name $to
  puts $edits [join [list flavour $name $from $to "data slew at $pin"] \t]
}

# A miss from a port gets a delay stage at the port, ahead of every load, since its cause is the port's
# arrival against late branches of the tree. A miss from a register gets a stage ahead of its endpoint alone.
set stages [dict create]
# insert_buffer appends a number to the name that it is given
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "[$net getName] has no driver"
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

for {set round 1} {$round <= 12} {incr round} {
  set misses [endpoints_below $hold_target min]
  puts [format "hold round %d: %d endpoints below %.1f ps" $round [dict size $misses] $hold_target]
  if {![dict size $misses]} {
    break
  }
  set ports {}
  foreach {pin fields} $misses {
    lassign $fields slack start endpoint startpoint
    if {[$startpoint is_top_level_port]} {
      if {$start ni $ports} {
        lappend ports $start
      }
      continue
    }
    set count [expr {[dict exists $stages $pin] ? [dict get $stages $pin] : 0}]
    set setup [expr {[dict exists $plan setup $pin] ? [lindex [dict get $plan setup $pin] 0] : 200.0}]
    if {$setup - ($count + 1) * $stage_delay_ss < $setup_floor + 5.0} {
      utl::error FLW 964 [format "%s: hold %.2f ps, and a delay stage would leave %.1f ps of setup" \
        $pin $slack [expr {$setup - ($count + 1) * $stage_delay_ss}]]
    }
    incr count
    dict set stages $pin $count
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    set name [format "eco_hold_%d_%d" $round [dict size $stages]]
    insert_buffer -buffer_cell $delay_cell -load_pins $endpoint -location [location_of $inst] \
      -buffer_name $name -net_name ${name}_net
    set name [driver_name [[sta::sta_to_db_pin $endpoint] getNet]]
    puts $edits [join [list added $name {} $delay_cell [format "hold %.2f ps at %s from %s" $slack $pin $start]] \t]
  }
  foreach port $ports {
    set count [expr {[dict exists $stages $port] ? [dict get $stages $port] : 0}]
    incr count
    dict set stages $port $count
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [format "eco_hold_%s_%d" [string map {[ _ ] {}} $port] $count]
    insert_buffer -buffer_cell $delay_cell -net [get_nets $port] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 1.0}]] \
      -buffer_name $name -net_name ${name}_net
    set name [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]
    puts $edits [join [list added $name {} $delay_cell "hold at the loads of port $port, stage $count"] \t]
  }
}
close $edits
set left [endpoints_below $hold_target min]
if {[dict size $left]} {
  utl::error FLW 965 "[dict size $left] endpoints stay below $hold_target ps after twelve rounds"
}
puts [format "repair: setup WNS %.2f ps, hold WNS %.2f ps in shift mode" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# only the new cells move
# A new cell that abutted a scan flop left its SE pin without an access point for the router (DRT-1231), so
# each new cell keeps one site free on either side.
set added [lmap inst [$block getInsts] {
  expr {[dict exists $placed_before [$inst getName]] ? [continue] : [$inst getName]}
}]
set_placement_padding -instances [get_cells $added] -left 1 -right 1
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
set placed [open $out/reports/added.tsv w]
foreach name $added {
  set inst [$block findInst $name]
  puts $placed [join [list $name [[$inst getMaster] getName] {*}[location_of $inst]] \t]
}
close $placed

# new wires for every net whose pins changed or moved, and for the nets of an earlier run's DRT-1231
# A flavour keeps its footprint and pin shapes, so a net whose cells only changed flavour keeps its wires.
set reroute {}
foreach file [list $::env(INTEGRATION_REROUTE) $out/reroute_nets.txt] {
  if {[file exists $file]} {
    set listed [open $file]
    foreach line [split [read $listed] \n] {
      if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
        lappend reroute $name
      }
    }
    close $listed
  }
}
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins && $name ni $reroute} {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "repair: reroute $name"
}
puts "repair: $changed nets changed"
global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt

# The router can stop with DRT-1231 on a pin of a net that kept its wires, when it reroutes a region near a new
# cell. A second route in the same session then went wrong (14,890 violations after its first pass), so the
# nets of such pins are written out and the make target runs the repair again with their wires deleted too.
set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set log_start [file size $route_log]
if {[catch {detailed_route -output_drc $out/reports/drc.rpt -output_maze $out/maze.log -verbose 1} message]} {
  after 2000
  set log [open $route_log]
  seek $log $log_start
  set failed [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  set nets [open $out/reroute_nets.txt a]
  foreach {line pin} $failed {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts $nets [$net getName]
    puts "repair: $pin has no access point, [$net getName] is rerouted in the next run"
  }
  close $nets
  error $message
}
set report [open $out/reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# A database with routing faults is kept for a look but not under the name that the later targets read.
if {$violations || ![design_is_routed]} {
  write_db $out/repair_failed.odb
  utl::error FLW 966 "detailed routing left $violations violations or unrouted nets, see $out/reports/drc.rpt"
}

# database, netlist and layout
write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
puts "repair took [expr {[clock seconds] - $started}] s"
