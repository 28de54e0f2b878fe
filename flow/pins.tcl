set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $micron}]

# pins by interface
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match se_* $name]} {
    lappend west $name
  } elseif {[string match l2_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

# shader export enters from the west and the l2 slice abuts the east edge
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# register bus, clocks, resets and test share the middle half of the south edge
set south_begin [format %.3f [expr {0.25 * $die_width}]]
set south_end [format %.3f [expr {0.75 * $die_width}]]
set_io_pin_constraint -pin_names $south -region bottom:$south_begin-$south_end
