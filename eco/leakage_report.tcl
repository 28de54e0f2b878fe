set corner $::env(ECO_REPORT_CORNER)
set database $::env(ECO_REPORT_ODB)
set parasitics $::env(ECO_REPORT_SPEF)
set table $::env(ECO_REPORT_TABLE)
source [file join [file dirname [info script]] risk_paths.tcl]

# one corner a session, as the hand-off views are written
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $library
}
read_db $database
set scene [sta::find_scene $corner]
set conditions [dict get {SS "0.63 V, 100 C" TT "0.70 V, 25 C" FF "0.77 V, 0 C"} $corner]
puts "leakage report at $corner ($conditions) of $database with $parasitics"

# cells as the Vt report counts them, with its leakage, which is taken before the constraints set any activity
set flavours {R RVT L LVT SL SLVT}
set cells {}
set macro_leakage 0.0
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  set power [lindex [sta::instance_power $instance $scene] 2]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set macro_leakage [expr {$macro_leakage + $power}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    utl::error FLW 940 "cell [get_full_name $instance] ($master) has no Vt flavour"
  }
  lappend cells [list $instance $master [dict get $flavours $tag] $power]
}

read_spef -corner $corner $parasitics
set ::clock_tree_built 1
read_sdc $::env(BANKSIA_FUNC_SDC)
set_propagated_clock [all_clocks]
puts [format "setup WNS %.2f ps, hold WNS %.2f ps" [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
  [expr {[sta::worst_slack_scene $scene min] * 1e12}]]

set counts [dict create RVT 0 LVT 0 SLVT 0]
set leakage [dict create RVT 0.0 LVT 0.0 SLVT 0.0]
set units [dict create]
set low_vt {}
foreach cell $cells {
  lassign $cell instance master flavour power
  dict incr counts $flavour
  dict set leakage $flavour [expr {[dict get $leakage $flavour] + $power}]

  # unit from the instance name; clock-tree cells first, since their names carry the unit they drive
  set name [get_full_name $instance]
  set clock_tree 0
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock_tree 1
    }
  }
  if {$clock_tree} {
    set unit "clock tree"
  } elseif {[regexp {^([^/]+)/} $name -> unit]} {
    regsub {\.u_lane$} $unit "" unit
  } else {
    set unit "repair/other"
  }
  foreach key [list cells $flavour] {
    dict set units $unit $key [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] + 1 : 1}]
  }
  dict set units $unit leakage [expr {[dict exists $units $unit leakage] ? [dict get $units $unit leakage] + $power : $power}]

  # worst path through each low-Vt cell
  if {$flavour ne "RVT"} {
    set slack ""
    foreach pin [get_pins -of_objects $instance] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    lappend low_vt [list $name $master $flavour $unit $slack $power $clock_tree]
  }
}
set cells [llength $cells]

# by flavour
puts "\nflavour  cells  share  leakage (uW)"
foreach flavour {RVT LVT SLVT} {
  puts [format "%-6s %7d %5.1f%% %12.2f" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / max($cells, 1)}] [expr {[dict get $leakage $flavour] * 1e6}]]
}
set standard [expr {[dict get $leakage RVT] + [dict get $leakage LVT] + [dict get $leakage SLVT]}]
set total [expr {($standard + $macro_leakage) * 1e3}]
puts [format "standard cells %d, leakage %.2f uW; macros %.2f uW (typical view); total %.4f mW" $cells \
  [expr {$standard * 1e6}] [expr {$macro_leakage * 1e6}] $total]

# by unit
puts "\nunit                  cells    RVT    LVT   SLVT  leakage (uW)"
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  set line [format "%-18s %8d" $unit [dict get $row cells]]
  foreach flavour {RVT LVT SLVT} {
    append line [format " %6d" [expr {[dict exists $row $flavour] ? [dict get $row $flavour] : 0}]]
  }
  puts [format "%s %13.2f" $line [expr {[dict get $row leakage] * 1e6}]]
}

# low-Vt cells by the slack of their worst path
set bins {0 10 25 50 100 200}
set histogram [dict create]
puts "\nlow-Vt cells by worst setup slack at $corner"
puts "slack (ps)      LVT   SLVT  leakage (uW)  clock tree"
set channel [open $table w]
puts $channel "instance\tmaster\tflavour\tunit\tslack_ps\tleakage_nW\tclock_tree"
foreach cell $low_vt {
  lassign $cell name master flavour unit slack power clock_tree
  puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%d" $name $master $flavour $unit \
    [expr {$slack eq "" ? "unconstrained" : [format %.2f $slack]}] [expr {$power * 1e9}] $clock_tree]
  set bin "unconstrained"
  if {$slack ne ""} {
    set bin ">=[lindex $bins end]"
    set lower "<0"
    foreach bound $bins {
      if {$slack < $bound} {
        set bin $lower
        break
      }
      set lower ">=$bound"
    }
  }
  dict set histogram $bin $flavour [expr {[dict exists $histogram $bin $flavour] ? [dict get $histogram $bin $flavour] + 1 : 1}]
  dict set histogram $bin leakage [expr {[dict exists $histogram $bin leakage] ? [dict get $histogram $bin leakage] + $power : $power}]
  dict set histogram $bin clock [expr {[dict exists $histogram $bin clock] ? [dict get $histogram $bin clock] + $clock_tree : $clock_tree}]
}
close $channel
foreach bin [concat <0 [lmap bound $bins {string cat >= $bound}] unconstrained] {
  if {![dict exists $histogram $bin]} {
    continue
  }
  set row [dict get $histogram $bin]
  puts [format "%-12s %6d %6d %13.2f %11d" $bin [expr {[dict exists $row LVT] ? [dict get $row LVT] : 0}] \
    [expr {[dict exists $row SLVT] ? [dict get $row SLVT] : 0}] [expr {[dict get $row leakage] * 1e6}] [dict get $row clock]]
}
puts "each low-Vt cell: $table"

# risk groups
puts "\nrisk group          setup (ps)  hold (ps)  share (ps)"
foreach group [dict keys $risk_groups] {
  puts [format "%-18s %11.2f %10.2f %11.1f" $group [risk_group_slack $group max] [risk_group_slack $group min] \
    [dict get $risk_groups $group share]]
}

# leakage target after recovery
if {[info exists ::env(ECO_LEAKAGE_MAX_MW)] && $::env(ECO_LEAKAGE_MAX_MW) ne ""} {
  if {$total > $::env(ECO_LEAKAGE_MAX_MW)} {
    utl::error FLW 942 [format "leakage at %s is %.4f mW, over the target of %s mW" $corner $total $::env(ECO_LEAKAGE_MAX_MW)]
  }
  puts [format "leakage at %s %.4f mW is within the target of %s mW" $corner $total $::env(ECO_LEAKAGE_MAX_MW)]
}
