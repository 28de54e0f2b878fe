source $::env(BANKSIA_FLOW)/scenes.tcl
source $::env(BANKSIA_FLOW)/clock_repair.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set out $::env(PORT_CLOCK_DIR)
set started [clock seconds]

# late port registers of the routed tree
# Port registers must arrive within 5% of the period of their clock's mean arrival at SS. In the revision 2
# release run four eviction-beat registers of the L2 engine came out 48.0 ps late against 47.15 ps after the
# hold stage. Their leaf buffer goes to a faster flavour, which keeps every pin and wire, so the routing and
# the extraction stand. The bound here is 95% of the window.
set guard 10.0
set hold_floor $::env(HOLD_FLOOR_PS)
load_scenes $::env(PORT_CLOCK_ODB) {SS FF} $::env(PORT_CLOCK_SPEF)
set setup_scenes {func_SS shift_SS}
set hold_scenes {func_SS func_FF shift_SS shift_FF}
set setup_start [endpoints_below $guard max $setup_scenes]
set port_registers [port_registers]

# leaf drivers of port registers later than the bound at SS, with the worst offset of each, in ps
proc late_leaves {clock} {
  set bound [expr {0.95 * 0.05 * [[sta::find_clock $clock] period] * 1e12}]
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lsearch -inline [dict keys $means] *SS*]
  set mean [dict get $means $corner]
  set late [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $::port_registers [[$iterm getInst] getName]]} {
      continue
    }
    set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
    if {$offset > $bound} {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {![dict exists $late $driver] || $offset > [dict get $late $driver]} {
        dict set late $driver $offset
      }
    }
  }
  return $late
}

set ::clock_tree_built 1
set swaps 0
foreach clock {core_clk fabric_clk} {
  for {set round 0} {$round < 2} {incr round} {
    set late [late_leaves $clock]
    if {![dict size $late]} {
      break
    }
    dict for {inst offset} $late {
      set master [[$inst getMaster] getName]
      set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
      if {$faster eq $master} {
        utl::error FLW 982 "[$inst getName] drives port registers [format %.1f $offset] ps late and has no faster flavour"
      }
      puts [format "port clock: %s %s to %s, port registers %.1f ps after the mean" [$inst getName] $master $faster $offset]
      replace_cell [get_cells [$inst getName]] $faster
      incr swaps
    }
  }
}

# what is left, and the setup guard and hold floor in both modes
set left 0
foreach clock {core_clk fabric_clk} {
  incr left [dict size [late_leaves $clock]]
}
set failures {}
dict for {pin fields} [endpoints_below $guard max $setup_scenes] {
  if {![dict exists $setup_start $pin] || [dict get $fields slack] < [dict get $setup_start $pin slack] - 0.5} {
    lappend failures [format "%s setup %.2f ps in %s" $pin [dict get $fields slack] [dict get $fields scenes]]
  }
}
dict for {pin fields} [endpoints_below $hold_floor min $hold_scenes] {
  lappend failures [format "%s hold %.2f ps in %s" $pin [dict get $fields slack] [dict get $fields scenes]]
}
puts "port clock: $swaps swaps, $left leaves still late, setup [scene_slacks max], hold [scene_slacks min]"
foreach line [lrange $failures 0 19] {
  puts "  guard: $line"
}
if {$left || [llength $failures]} {
  utl::error FLW 983 "port clock: $left late leaves left, [llength $failures] guard misses"
}

write_db $out/6_final.odb
deleteRoutingObstructions
write_def $out/6_final.def
write_verilog $out/6_final.v -remove_cells [find_physical_only_masters]
puts "port clock took [expr {[clock seconds] - $started}] s"
