# unit bounds end with placement
# The tree buffers and the repairs' new cells belong to no bound, and an exclusive bound pushed them out of its
# box at legalization. Dropping the bounds moves no placed cell.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(BANKSIA_FLOW)/scan_chains.tcl
global_connect

# macro clock pins off the tree
# The tree builder would give the register files a macro tree of their own with a different latency, so
# their clock pins are taken off here and hung on the register tree once it is built.
set ::banksia_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {wclk rclk}} {
      continue
    }
    lappend ::banksia_macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::banksia_macro_clocks] macro clock pins disconnected"

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# clock slew at the slow corner, so that 60 ps at typical follows
set_max_transition 55 -clock_path [all_clocks]
