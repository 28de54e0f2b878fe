set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one spare group: a tie-low cell and the gates that a metal-only change most often needs
# Scan flops are left out. A spare flop outside the chains fails the floorplan check's scan rule, and one
# held by dont_touch stops the clock tree builder.
set group_masters {
  TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
}
set group_width 0
foreach name $group_masters {
  incr group_width [[$db findMaster $name] getWidth]
}

# grid pitch, whole sites in x and whole rows in y
# 15.12 x 12.96 um gives about 57 groups clear of the macros, 1% of the cells.
set site [[lindex [$block getRows] 0] getSite]
set x_pitch [expr {280 * [$site getWidth]}]
set y_pitch [expr {48 * [$site getHeight]}]
# a group keeps this far from macros and channels
set clearance [expr {round(2.0 * $micron)}]

# keep-outs: macros and the blockages over their channels
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels [odb::dbStringProperty_find $block banksia_channels]
if {$channels ne "NULL"} {
  lappend keepouts {*}[$channels getValue]
}

# taps and other placed cells, by row
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match channel_fill_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend placed [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

proc span_free {spans left right} {
  foreach span $spans {
    lassign $span x0 x1
    if {$left < $x1 && $x0 < $right} {
      return 0
    }
  }
  return 1
}

# bound that holds a group, NULL for none and ACROSS for a group across a bound's edge
proc bound_at {block left right y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$y < [$box yMin] || $y >= [$box yMax] || $right <= [$box xMin] || $left >= [$box xMax]} {
        continue
      }
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        return [lindex [$region getGroups] 0]
      }
      return ACROSS
    }
  }
  return NULL
}

# groups on the grid, centred in the core
set columns [expr {([$core dx] - $group_width) / $x_pitch + 1}]
set lines [expr {[$core dy] / $y_pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - $group_width - ($columns - 1) * $x_pitch) / 2}]
set x_start [expr {[$core xMin] + ($x_start - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $y_pitch) / 2}]
set y_start [expr {[$core yMin] + ($y_start - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
set spare_groups 0
set spare_cells 0
set spare_area 0.0
set skipped 0
set spares {}
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {$y_start + $line * $y_pitch}]
  set row [dict get $rows $y]
  for {set column 0} {$column < $columns} {incr column} {
    # a point on a macro or a channel moves along its row to the nearest clear place within half a pitch
    set grid_x [expr {$x_start + $column * $x_pitch}]
    set x ""
    for {set step 0} {$step <= $x_pitch / 2} {incr step [$site getWidth]} {
      foreach candidate [list [expr {$grid_x + $step}] [expr {$grid_x - $step}]] {
        set reach [list [expr {$candidate - $clearance}] [expr {$y - $clearance}] \
          [expr {$candidate + $group_width + $clearance}] [expr {$y + [$site getHeight] + $clearance}]]
        if {$x eq "" && [$core xMin] <= $candidate && $candidate + $group_width <= [$core xMax] &&
            ![overlaps $reach $keepouts]} {
          set x $candidate
        }
      }
      if {$x ne ""} {
        break
      }
    }
    if {$x eq ""} {
      incr skipped
      continue
    }

    # slide east past taps and bound edges, one site at a time
    set spans [expr {[dict exists $placed $y] ? [dict get $placed $y] : {}}]
    set x_group $x
    while {![span_free $spans $x_group [expr {$x_group + $group_width}]] ||
           [bound_at $block $x_group [expr {$x_group + $group_width}] $y] eq "ACROSS"} {
      incr x_group [$site getWidth]
    }
    set group [bound_at $block $x_group [expr {$x_group + $group_width}] $y]
    set tie_net [odb::dbNet_create $block spare_${column}_${line}_low]
    set position $x_group
    foreach name $group_masters {
      set master [$db findMaster $name]
      regexp {^([A-Z]+[0-9]*)x} $name -> kind
      set inst [odb::dbInst_create $block $master spare_${column}_${line}_[string tolower $kind]]
      $inst setOrient [$row getOrient]
      $inst setLocation $position $y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || $name eq [lindex $group_masters 0]} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend spares $inst
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      incr position [$master getWidth]
      incr spare_cells
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    lappend spares $tie_net
    incr spare_groups
  }
}

# supplies first, since global connection passes over cells held by dont_touch
# Repair would otherwise remove the spare buffer and buffer the tie nets.
global_connect
foreach spare $spares {
  $spare setDoNotTouch 1
}

puts [format "spare cells: %d groups of %d on a %.2f x %.2f um grid, %d cells, %.1f um2, %d grid points on macros or channels" \
  $spare_groups [llength $group_masters] [expr {double($x_pitch) / $micron}] [expr {double($y_pitch) / $micron}] \
  $spare_cells $spare_area $skipped]
