set ::clock_buffer_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# tree drivers: buffers of the tree and clock gates, with the loads of their output nets
proc clock_tree_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend drivers [list $inst $output]
  }
  return $drivers
}

# worst slew at the loads of a driver's net, in ps, over the loaded corners
proc load_slew {output} {
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

# slow tree nets
# A driver whose loads see more than the limit is swapped for the next larger RVT buffer. A clock gate, or a
# buffer that is already the largest, keeps its size, and the half of its loads farthest from it (at least one)
# gets a BUFx12 of its own, halfway between the driver and their centre. A net is split once, and the new
# buffer is upsized like any other driver.
proc repair_clock_slew {limit stage estimate} {
  set sizes $::clock_buffer_sizes
  set split 0
  for {set round 0} {$round < 6} {incr round} {
    set swapped 0
    set splits {}
    foreach entry [clock_tree_drivers] {
      lassign $entry inst output
      if {[load_slew $output] <= $limit} {
        continue
      }
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr swapped
      } elseif {![string match clkbuf_split* [$inst getName]]} {
        lappend splits $output
      }
    }
    foreach output $splits {
      lassign [$output getAvgXY] found driver_x driver_y
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
        }
      }
      set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {max(1, [llength $loads] / 2) - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set block [ord::get_db_block]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clkbuf_split_${stage}_$split]
      set net [odb::dbNet_create $block clknet_split_${stage}_$split]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$output getNet]
      [$buffer findITerm Y] connect $net
      foreach load $far {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]
      $buffer setPlacementStatus PLACED
      incr split
    }
    puts "clock tree: $stage round $round, $swapped drivers upsized, [llength $splits] nets split"
    if {!$swapped && ![llength $splits]} {
      break
    }
    {*}$estimate
  }
}

# registers far from their leaf driver
# The tree builder can leave a register tens of microns from the rest of its leaf when the placer pulled it
# away. Routed, such a wire gave its far end 63 to 77 ps of slew behind any driver size, so the registers
# beyond the reach get a BUFx12 of their own, halfway between the driver and their centre. The new buffer
# hangs on the leaf buffer's input net, so that those registers keep the leaf's number of stages. Hung on the
# leaf net itself, it made a lane-3 port register 46 ps late against the mean arrival at SS.
proc split_far_registers {reach stage} {
  set block [ord::get_db_block]
  set reach_dbu [expr {$reach * [$block getDbUnitsPerMicron]}]
  set split 0
  foreach entry [clock_tree_drivers] {
    lassign $entry inst output
    if {[string match clkbuf_far* [$inst getName]]} {
      continue
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_dbu} {
        lappend far [list $x $y $iterm]
      }
    }
    if {![llength $far]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set source [$output getNet]
    if {[$inst findITerm A] ne "NULL"} {
      set source [[$inst findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clkbuf_far_${stage}_$split]
    set net [odb::dbNet_create $block clknet_far_${stage}_$split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach load $far {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "clock tree: $stage, [llength $far] registers of [[$output getNet] getName] beyond $reach um on clkbuf_far_${stage}_$split"
    incr split
  }
  return $split
}

# clock gate or port at the top of the buffers that drive a net
proc clock_source {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL"} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# registers on port paths, found from the ports through combinational cells
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach forward {1 0} {
    set pending {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in {core_clk fabric_clk scan_en test_mode}} {
        continue
      }
      if {([$bterm getIoType] eq "INPUT") == $forward} {
        lappend pending [$bterm getNet]
      }
    }
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
          continue
        }
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach next [$inst getITerms] {
          if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# port registers near the mean arrival
# Registers on port paths must arrive within 5% of the period of the mean arrival of their clock, and the tree
# builder balances sinks only against each other. The port registers of one net that are more than the given
# share of that window early get a BUFx4 of their own. A late one moves to a leaf net within 30 um under the
# same clock gate (or none) whose registers arrive closer to the mean. Moved across gates, a register would
# change function, as one did in run lanes4_closure_dev.
proc balance_port_registers {share stage estimate} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set port_registers [port_registers]
  puts "clock tree: [dict size $port_registers] registers on port paths"
  set index 0
  foreach clock {core_clk fabric_clk} {
    set window [expr {0.05 * [[sta::find_clock $clock] period]}]
    for {set round 0} {$round < 3} {incr round} {
      lassign [::clock_arrival::measure $clock] name pins means
      set corner [expr {[dict exists $means WC] ? "WC" : [lindex [dict keys $means] 0]}]
      set mean [dict get $means $corner]

      # arrival of each ungated leaf net, from its registers
      set leaf_arrivals {}
      set arrivals {}
      dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set arrival [dict get $corners $corner]
        dict set arrivals $iterm $arrival
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match clkbuf_leaf* [[$driver getInst] getName]]} {
          dict lappend leaf_arrivals $net $arrival
        }
      }
      set leaves {}
      dict for {net values} $leaf_arrivals {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        lappend leaves [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $x $y [clock_source $net]]
      }

      set early {}
      set moves {}
      set late 0
      dict for {iterm arrival} $arrivals {
        set inst [$iterm getInst]
        if {![dict exists $port_registers [$inst getName]]} {
          continue
        }
        set offset [expr {$arrival - $mean}]
        if {$offset < -$share * $window} {
          dict lappend early [[$iterm getNet] getName] $iterm
        } elseif {$offset > $share * $window} {
          incr late
          lassign [$iterm getAvgXY] found x y
          set source [clock_source [$iterm getNet]]
          set best "NULL"
          set best_offset [expr {abs($offset) - 5e-12}]
          foreach leaf $leaves {
            lassign $leaf net leaf_arrival leaf_x leaf_y leaf_source
            if {$leaf_source ne $source || abs($leaf_x - $x) + abs($leaf_y - $y) > 30 * $micron} {
              continue
            }
            if {abs($leaf_arrival - $mean) < $best_offset} {
              set best $net
              set best_offset [expr {abs($leaf_arrival - $mean)}]
            }
          }
          if {$best ne "NULL"} {
            lappend moves $iterm $best
          }
        }
      }
      puts [format "clock tree: %s %s round %d, mean %.1f ps at %s, %d nets with early port registers, %d late registers, %d moved" \
        $stage $clock $round [expr {$mean * 1e12}] $corner [dict size $early] $late [expr {[llength $moves] / 2}]]

      dict for {net loads} $early {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbuf_port_${stage}_$index]
        set output [odb::dbNet_create $block clknet_port_${stage}_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [[lindex $loads 0] getNet]
        [$buffer findITerm Y] connect $output
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr index
      }
      foreach {iterm net} $moves {
        $iterm disconnect
        $iterm connect $net
      }
      if {![dict size $early] && ![llength $moves]} {
        break
      }
      {*}$estimate
    }
  }
}

# tree buffers left without a load
# Moving a port register to another branch can leave the buffer that split_far_registers put in for it with no
# load. Such a net got no route guide, and the detailed router stopped with DRT-0222 on the buffer's output.
proc remove_unloaded_clock_buffers {stage} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock tree: $stage, $removed unloaded tree buffers removed"
  return $removed
}
