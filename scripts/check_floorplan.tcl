set placed_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set synth_file "$::env(RESULTS_DIR)/1_synth.odb"
read_db $placed_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {message} {
  global failures
  lappend failures $message
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  set slack 0.001
  return [expr {$ix0 >= $ox0 - $slack && $iy0 >= $oy0 - $slack && $ix1 <= $ox1 + $slack && $iy1 <= $oy1 + $slack}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
if {abs($aspect - $::env(BANKSIA_ASPECT)) > 0.01} {
  fail [format "die aspect %.3f, expected %s" $aspect $::env(BANKSIA_ASPECT)]
}
lassign $::env(BANKSIA_DIE) frozen_width frozen_height
if {abs($die_right - $die_left - $frozen_width) > 0.005 || abs($die_top - $die_bottom - $frozen_height) > 0.005} {
  fail [format "die %.3f x %.3f um, frozen at %s x %s um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
    $frozen_width $frozen_height]
}

# starting utilization from the synthesized netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set synth_utilization [expr {100.0 * $synth_area / $core_area}]
if {abs($synth_utilization - $::env(BANKSIA_UTILIZATION)) > 1.0} {
  fail [format "synthesized utilization %.1f%%, expected %s%%" $synth_utilization $::env(BANKSIA_UTILIZATION)]
}

# placed utilization, fill, decap and spare cells aside
set placed_area 0.0
set spare_area 0.0
set macros {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]

# macro placement and orientation
set expected {
  u_input_queue/u_ram_low/u_macro  fakeregfile_64x64  MY east
  u_input_queue/u_ram_high/u_macro fakeregfile_64x64  MY east
  u_tile_buffer/u_bank0/u_macro    fakeregfile_128x64 R0 west
  u_tile_buffer/u_bank1/u_macro    fakeregfile_128x64 MY east
  u_tile_buffer/u_bank2/u_macro    fakeregfile_128x64 R0 west
  u_tile_buffer/u_bank3/u_macro    fakeregfile_128x64 MY east
}
if {[llength $macros] != [llength $expected] / 4} {
  fail "[llength $macros] macros, expected [expr {[llength $expected] / 4}]"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set core_origin [$block getCoreArea]
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend blockages [box_um [$blockage getBBox]]
  }
}
set channel_width 10.0
set keepout 2.0
foreach {path master_name orientation pin_side} $expected {
  set inst [$block findInst $path]
  if {$inst eq "NULL"} {
    fail "macro $path missing"
    continue
  }
  set box [box_um [$inst getBBox]]
  set place($path) $box
  if {[[$inst getMaster] getName] ne $master_name} {
    fail "$path is a [[$inst getMaster] getName], expected $master_name"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$path has orientation [$inst getOrient], expected $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$path is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$path is off the manufacturing grid"
  }
  if {($x - [$core_origin xMin]) % [$site getWidth] != 0 || ($y - [$core_origin yMin]) % [$site getHeight] != 0} {
    fail "$path is off the site and row grid"
  }
  if {![inside $box $core]} {
    fail "$path lies outside the core"
  }

  # hold-buffer channel along the pin edge
  lassign $box left bottom right top
  if {$pin_side eq "east"} {
    set channel [list $right $bottom [expr {$right + $channel_width}] $top]
  } else {
    set channel [list [expr {$left - $channel_width}] $bottom $left $top]
  }
  set channel_core [list [expr {[lindex $channel 0] + 0.5}] $bottom [expr {[lindex $channel 2] - 0.5}] $top]
  if {![inside $channel_core $core]} {
    fail "$path: its $pin_side channel leaves the core"
  }
  set covered 0
  foreach region $blockages {
    if {[inside $channel_core $region]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$path: no placement blockage over its $pin_side channel"
  }
  foreach other $macros {
    if {[$other getName] eq $path} {
      continue
    }
    set other_box [box_um [$other getBBox]]
    if {[overlaps $channel_core $other_box]} {
      fail "$path: [$other getName] sits in its $pin_side channel"
    }
    lassign $other_box ox0 oy0 ox1 oy1
    set grown [list [expr {$ox0 - $keepout}] [expr {$oy0 - $keepout}] [expr {$ox1 + $keepout}] [expr {$oy1 + $keepout}]]
    if {[overlaps $box $grown]} {
      fail "$path is closer than $keepout um to [$other getName]"
    }
  }
}

# data-flow arrangement
set center_x [expr {($core_left + $core_right) / 2.0}]
set center_y [expr {($core_bottom + $core_top) / 2.0}]
if {[array size place] == 6} {
  lassign $place(u_input_queue/u_ram_low/u_macro) queue_left queue_bottom
  lassign $place(u_input_queue/u_ram_high/u_macro) - - - queue_top
  if {abs($queue_left - $core_left - 12.0) > 1.5} {
    fail [format "queue macros %.2f um from the west core edge, expected about 12" [expr {$queue_left - $core_left}]]
  }
  if {abs(($queue_bottom + $queue_top) / 2.0 - $center_y) > 1.5} {
    fail "queue macros are not centred vertically"
  }
  lassign $place(u_tile_buffer/u_bank0/u_macro) bank0_left bank0_bottom
  lassign $place(u_tile_buffer/u_bank1/u_macro) bank1_left bank1_bottom
  lassign $place(u_tile_buffer/u_bank2/u_macro) bank2_left bank2_bottom
  lassign $place(u_tile_buffer/u_bank3/u_macro) bank3_left bank3_bottom bank3_right
  lassign $place(u_tile_buffer/u_bank1/u_macro) - - - bank1_top
  if {$bank0_left != $bank2_left || $bank1_left != $bank3_left || $bank0_left >= $bank1_left} {
    fail "banks 0 and 2 must form the west column and banks 1 and 3 the east column"
  }
  if {$bank0_bottom != $bank1_bottom || $bank2_bottom != $bank3_bottom || $bank2_bottom >= $bank0_bottom} {
    fail "banks 0 and 1 must form the upper row and banks 2 and 3 the lower row"
  }
  if {abs(($bank0_left + $bank3_right) / 2.0 - $center_x) > 1.5 || abs(($bank3_bottom + $bank1_top) / 2.0 - $center_y) > 1.5} {
    fail "the bank block is not centred in the core"
  }
}

# unit bounds
# Each is a fence, clear of the macros and their channels, holding every cell of its unit. The west bound lies
# between the queue and bank macros, and the others east of the bank block, lane 2 in its south half and lane 3
# in its north half.
set bounds {
  west_of_centre {u_hazard/ u_issue/ u_directory/} {}
  converter_east {u_converter/color_east u_converter/u_east_gate/} {}
  lane2 {gen_lane[2].u_lane/} {}
  lane3 {gen_lane[3].u_lane/} {}
}
set bound_boxes [dict create]
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    fail "bound [$region getName] has [llength $boxes] boxes, expected one"
    continue
  }
  dict set bound_boxes [$region getName] [box_um [lindex $boxes 0]]
}
foreach {name prefixes excluded} $bounds {
  if {![dict exists $bound_boxes $name]} {
    fail "bound $name missing"
    continue
  }
  set region [$block findRegion $name]
  set box [dict get $bound_boxes $name]
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    fail "bound $name is [$region getRegionType], expected a fence"
  }
  if {![inside $box $core]} {
    fail "bound $name leaves the core"
  }
  foreach obstacle [concat $blockages [lmap inst $macros {box_um [$inst getBBox]}]] {
    if {[overlaps $box $obstacle]} {
      fail "bound $name overlaps a macro or a channel"
    }
  }
  set group [lindex [$region getGroups] 0]

  # every synthesized cell of the unit that is still there, since repair may add or remove buffers
  foreach synth_inst [[[$synth_db getChip] getBlock] getInsts] {
    set cell_name [string map {\\ ""} [$synth_inst getName]]
    set member 0
    foreach prefix $prefixes {
      if {[string first $prefix $cell_name] == 0} {
        set member 1
      }
    }
    foreach prefix $excluded {
      if {[string first $prefix $cell_name] == 0} {
        set member 0
      }
    }
    set inst [$block findInst [$synth_inst getName]]
    if {$member && $inst ne "NULL" && [$inst getGroup] ne $group} {
      fail "$cell_name of bound $name is outside its group"
    }
  }

  # Global placement leaves cells at a fence edge up to about half a bin beyond it, and legalization pulls them
  # in, so each cell centre is held to the box grown by 1 um.
  lassign $box left bottom right top
  set grown [list [expr {$left - 1.0}] [expr {$bottom - 1.0}] [expr {$right + 1.0}] [expr {$top + 1.0}]]
  set members 0
  set outside 0
  set area 0.0
  foreach inst [$group getInsts] {
    incr members
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    if {[$inst isPlaced] && ![inside $centre $grown]} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "bound $name: $outside of its $members cells lie outside it"
  }
  set fill [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]
  if {$fill > 85.0} {
    fail [format "bound %s is %.1f%% full" $name $fill]
  }
  puts [format "bound %s: %d cells, %.1f%% full, x %.2f to %.2f, y %.2f to %.2f um" $name $members $fill \
    $left $right $bottom $top]
  set bound_place($name) $box
}
if {[array size bound_place] == 4 && [array size place] == 6} {
  lassign $place(u_input_queue/u_ram_low/u_macro) - - queue_right
  lassign $bound_place(west_of_centre) west_left - west_right
  lassign $place(u_tile_buffer/u_bank3/u_macro) - - banks_right
  if {$west_left < $queue_right || $west_right > $bank0_left} {
    fail "bound west_of_centre is not between the queue macros and the bank block"
  }
  foreach name {converter_east lane2 lane3} {
    if {[lindex $bound_place($name) 0] < $banks_right} {
      fail "bound $name must lie east of the bank block"
    }
  }
  if {[lindex $bound_place(lane2) 3] > $center_y + 5.0} {
    fail "bound lane2 reaches into the north half"
  }
  if {[lindex $bound_place(lane3) 1] < $center_y - 5.0} {
    fail "bound lane3 reaches into the south half"
  }
}

# spare cells
# Groups of tied-off gates on a regular grid, fixed, held by dont_touch, with inputs on a tie-low cell, about 1%
# of the cells, and every free site within reach of one.
set spare_groups [dict create]
foreach inst $spares {
  set name [$inst getName]
  regexp {^(spare_[0-9]+_[0-9]+)_} $name -> group_name
  if {![$inst isFixed] || ![$inst isDoNotTouch]} {
    fail "spare cell $name is not fixed and held by dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      fail "spare cell $name: input [[$iterm getMTerm] getName] is not tied low"
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend spare_groups $group_name [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
set placed_cells [expr {[llength [$block getInsts]] - [llength $spares] - [llength $macros]}]
set spare_share [expr {100.0 * [llength $spares] / max(1, $placed_cells)}]
if {$spare_share < 0.9 || $spare_share > 1.3} {
  fail [format "%d spare cells are %.2f%% of the cells, expected about 1%%" [llength $spares] $spare_share]
}

# points within the macro keep-out, such as the gaps inside the bank block, hold no cells
set reach 20.0
set far 0
set farthest 0.0
set spare_keepouts $blockages
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend spare_keepouts [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
}
for {set x [expr {$core_left + 2.5}]} {$x < $core_right} {set x [expr {$x + 5.0}]} {
  for {set y [expr {$core_bottom + 2.5}]} {$y < $core_top} {set y [expr {$y + 5.0}]} {
    set blocked 0
    foreach obstacle $spare_keepouts {
      if {[overlaps [list [expr {$x - 0.1}] [expr {$y - 0.1}] [expr {$x + 0.1}] [expr {$y + 0.1}]] $obstacle]} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set nearest 1e9
    dict for {group_name centres} $spare_groups {
      lassign $centres gx gy
      set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
    }
    if {$nearest > $reach} {
      incr far
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
if {$far > 0} {
  fail "$far points of the core lie more than $reach um from a spare group"
}
puts [format "spare cells: %d in %d groups, %.1f um2, %.2f%% of the cells, every free point within %.1f um of a group" \
  [llength $spares] [dict size $spare_groups] $spare_area $spare_share $farthest]

# pins by interface
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne "M9"} {
          fail "supply pin $name on $layer, expected M9"
        }
        continue
      }
      lassign [box_um $shape] x0 y0 x1 y1
      if {[string match se_* $name]} {
        set side [expr {$x0 <= $die_left + 0.001 ? "west" : ""}]
        set wanted west
        set layers {M4 M6}
      } elseif {[string match l2_* $name]} {
        set side [expr {$x1 >= $die_right - 0.001 ? "east" : ""}]
        set wanted east
        set layers {M4 M6}
      } else {
        set side [expr {$y0 <= $die_bottom + 0.001 ? "south" : ""}]
        set wanted south
        set layers {M5 M7}
      }
      if {$side ne $wanted} {
        fail "pin $name is not on the $wanted edge"
      }
      if {$layer ni $layers} {
        fail "pin $name on $layer, expected one of $layers"
      }
    }
  }
  if {$type ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
  }
}

# routing layers
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M7"
}
if {$::env(IO_PLACER_H) ne "M4 M6" || $::env(IO_PLACER_V) ne "M5 M7"} {
  fail "pin layers $::env(IO_PLACER_H) and $::env(IO_PLACER_V), expected M4 M6 and M5 M7"
}

# scan flops, with every enable traced back through buffers to scan_en
set scan_port [[$block findBTerm scan_en] getNet]
set scan_flops 0
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr synchronizer_flops
  } elseif {[string match SDFH* $master_name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_port} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      fail "scan flop [$inst getName] has its SE off scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    fail "flop [$inst getName] ($master_name) is not a scan flop"
  }
}
if {$synchronizer_flops != 4} {
  fail "$synchronizer_flops synchronizer flops, expected 4"
}

puts [format "floorplan: die %.2f x %.2f um, aspect %.3f, synthesized utilization %.1f%%, placed utilization %.1f%% and %.1f%% with spares, %d scan flops, %d synchronizer flops" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect $synth_utilization $placed_utilization \
  [expr {$placed_utilization + 100.0 * $spare_area / $core_area}] $scan_flops $synchronizer_flops]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  utl::error FLW 920 "floorplan check of $placed_file: [llength $failures] failures"
}
puts "floorplan check of $placed_file passed"
