source $::env(BANKSIA_FLOW)/clock_repair.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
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
# Each macro gets a branch buffer beside its clock pins, driven from the net one level above the nearest
# ungated leaf buffer of the register tree, and each pin a BUFx12 of its own on that branch. The macro path then has as many stages
# as a register's, and the leaf nets that the tree builder sized carry no macro load.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set macro_pins {}
foreach entry $::banksia_macro_clocks {
  lassign $entry iterm root_name
  dict lappend macro_pins [$iterm getInst] $entry
}
set index 0
set branch_index 0
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf*_regs [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {[clock_root $input] ne $root_name || [behind_gate $input]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set source_net [[$best findITerm A] getNet]
  set parent [$source_net getFirstOutput]
  if {$parent ne "NULL" && [[$parent getInst] findITerm A] ne "NULL"} {
    set source_net [[[$parent getInst] findITerm A] getNet]
  }

  set box [$macro getBBox]
  set side_x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - 4000 : [$box xMax] + 2500}]
  set branch [odb::dbInst_create $block $clock_buffer clkbuf_macro_branch_$branch_index]
  [$branch findITerm A] connect $source_net
  set branch_net [odb::dbNet_create $block clknet_macro_branch_$branch_index]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  $branch setLocation $side_x $pin_y
  $branch setPlacementStatus PLACED
  incr branch_index

  foreach entry $entries {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$index]
    [$buffer findITerm A] connect $branch_net
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set side_x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - 2000 : [$box xMax] + 500}]
    $buffer setLocation $side_x $pin_y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    puts "clock tree: [$macro getName]/[[$iterm getMTerm] getName] on [$buffer getName], branch from [$source_net getName]"
    incr index
  }
}
global_connect

estimate_parasitics -placement

# root buffers beside the clock pins
# The tree puts its root buffer near the middle of the die. Driven over that wire from the south-edge pin by
# the port alone, the root's input read 69 ps of slew at TT as routed, so each clock pin gets a BUFx12.
foreach port {core_clk fabric_clk} {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -net [get_nets $port] -location [list $pin_x 2.5] \
    -buffer_name clkbuf_pin_$port -net_name clknet_pin_$port
}
estimate_parasitics -placement

# tree nets judged at their loads
# As routed, the far loads of a tree net saw up to 1.6 times the slew that placement estimated at its driver,
# while the estimate at the loads was within 10% of the routed slew on every net but those that carried the
# macro clock buffers. The limit applies at every load, with 10 ps of the 60 ps kept for routing.
split_far_registers 40 cts
detailed_placement
estimate_parasitics -placement
repair_clock_slew 50 cts {estimate_parasitics -placement}

balance_port_registers 0.4 cts {estimate_parasitics -placement}
remove_unloaded_clock_buffers cts

# port budgets from the finished tree
# Input and output delays count from a register near the mean arrival, which the reference pin then follows
# through later stages. Set before the changes above, the reference was a gated register 125 ps before the
# mean as routed, so the repairs read the port paths 125 ps apart from sign-off.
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
