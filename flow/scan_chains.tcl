set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# scan flops by clock
set domains [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# order along rows of the given height, alternating direction
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# split a list sorted on one coordinate into equal parts
proc split_even {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# sixteen core chains from a 4 x 4 split of equal counts, one fabric chain
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
foreach column [split_even $core_flops 4] {
  foreach region [split_even [lsort -integer -index 2 $column] 4] {
    lappend chains [serpentine $region $band]
  }
}
lappend chains [serpentine [dict get $domains fabric_clk] $band]

# A chain that ends on a synchronizer's first stage would drive scan_out from a metastable flop, so such a
# flop is moved one place up its chain.
set ordered {}
foreach chain $chains {
  set length [llength $chain]
  for {set position [expr {$length - 1}]} {$position > 0} {incr position -1} {
    if {![string match *first_stage* [[lindex $chain $position] getName]]} {
      break
    }
  }
  if {$position != $length - 1} {
    set tail [lrange $chain $position end]
    set chain [concat [lrange $chain 0 [expr {$position - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
  }
  lappend ordered $chain
}
set chains $ordered

# cells at the ports
# The scan inputs are constrained from the mean clock arrival, and a chain may start at a flop clocked up to
# about 50 ps after it at SS. Four buffers at each scan input give about 35 ps at FF and 70 ps at SS, so
# that hold there is met by the chain itself and not by a repair that a later change can undo.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set scan_in_stages 4
set port_inverter [$db findMaster INVx2_ASAP7_75t_R]
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch
# SDFHx1 has only QN, so every flop takes the inverse of the one before it. The port inverter makes scan_out
# the true output of the last flop.
set order_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set out [open $order_file w]
puts $out "# chain position instance clock; flop k (k from 0) holds scan_in inverted k times"
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set clock [expr {$index == 16 ? "fabric_clk" : "core_clk"}]
  lappend lengths [llength $chain]

  set input_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$input_port getNet]
  lassign [$input_port getFirstPinLocation] found port_x port_y
  for {set stage 0} {$stage < $scan_in_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $port_buffer scan_in_delay_${index}_$stage]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_in_delayed_${index}_$stage]
    [$buffer findITerm Y] connect $previous
    place_near $buffer $port_x $port_y
  }

  set position 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $out "$index $position [$inst getName] $clock"
    incr position
  }

  set output_port [$block findBTerm "scan_out\[$index\]"]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  lassign [$output_port getFirstPinLocation] found port_x port_y
  set inverter [odb::dbInst_create $block $port_inverter scan_out_inverter_$index]
  [$inverter findITerm A] connect $previous
  [$inverter findITerm Y] connect $output_net
  place_near $inverter $port_x $port_y
}
close $out

puts "scan chains: [llength $chains], lengths $lengths, order in $order_file"
if {[tcl::mathfunc::max {*}$lengths] > 450} {
  utl::warn FLW 921 "a scan chain is longer than 450 flops"
}
