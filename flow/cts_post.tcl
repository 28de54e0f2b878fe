set block [ord::get_db_block]

# true when a clock gate lies between the pin and its clock port
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# macro clock pins onto the register tree
# Each macro clock pin gets a buffer of its own beside it, driven from the same net as the nearest ungated
# leaf buffer. A pin loads 25 fF, so on the leaf itself the slew reached 70 ps at TT, and one BUFx8 for both
# pins of a macro still gave 64 ps.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set index 0
foreach entry $::banksia_macro_clocks {
  lassign $entry iterm root_name
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set leaf 0
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    set input [$inst findITerm A]
    if {!$leaf || [clock_root $input] ne $root_name || [behind_gate $input]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$index]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set box [$macro getBBox]
  set side_x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - 2000 : [$box xMax] + 500}]
  $buffer setLocation $side_x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  puts "clock tree: [$macro getName]/[[$iterm getMTerm] getName] on [$buffer getName], beside [$best getName]"
  incr index
}
global_connect

# port budgets from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(BANKSIA_FUNC_SDC)
set_propagated_clock [all_clocks]
set_max_transition 55 -clock_path [all_clocks]

# repair against the tree
# scan_en is held by case analysis in both modes, so repair_design would leave its 5,800 loads on the port.
# The case is lifted for this one repair, which then buffers it like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
