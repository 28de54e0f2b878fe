set corner $::env(CLOCK_CORNER)
set kit $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $kit/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
# the register files have only a typical view, so it serves every corner
foreach file $::env(ADDITIONAL_LIBS) {
  read_liberty $file
}
read_db $::env(CLOCK_ODB)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
read_sdc [expr {$mode eq "shift" ? $::env(BANKSIA_SHIFT_SDC) : $::env(BANKSIA_FUNC_SDC)}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# every pin on the clock nets, found forward from the clock ports through buffers, inverters and gates
set block [ord::get_db_block]
set pending [lmap port {core_clk fabric_clk} {[$block findBTerm $port] getNet}]
set pins {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# worst slew against the limit
set limit 60.0
set worst 0.0
set worst_pin ""
set over 0
set over_pins {}
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    lappend over_pins [format "%s %.1f" $name $slew]
  }
}
puts [format "clock slew at %s in %s: %d pins, worst %.1f ps at %s, %d over %.0f ps" $corner $mode [llength $pins] $worst $worst_pin $over $limit]
foreach line [lrange $over_pins 0 19] {
  puts "  over $line"
}
report_clock_skew
report_clock_latency

if {$over > 0} {
  utl::error FLW 930 "clock slew over $limit ps at $over pins at $corner in $mode"
}
