set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set center_y [expr {($core_bottom + $core_top) / 2.0}]
set core_left [expr {double([$core xMin]) / $micron}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set site_step [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]

# macro edges
set queue_east 0.0
set bank_west 1e9
set bank_east 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_input_queue/* [$inst getName]]} {
    set queue_east [expr {max($queue_east, double([$box xMax]) / $micron)}]
  } else {
    set bank_west [expr {min($bank_west, double([$box xMin]) / $micron)}]
    set bank_east [expr {max($bank_east, double([$box xMax]) / $micron)}]
  }
}

# channel blockages held by fixed decaps during global placement
# The placer counts every placement blockage against each bound's own area, so that a bound anywhere fails
# with GPL-0301. The channels are therefore filled with fixed decaps for global placement, and place.tcl puts the
# blockages back from the block property and removes the decaps.
set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channels {}
set fill_count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set channel_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend channels $channel_box
  odb::dbBlockage_destroy $blockage
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    lassign $channel_box left bottom right top
    if {[$row_box yMin] < $bottom || [$row_box yMax] > $top || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set x [expr {[$row_box xMin] + max(0, ($left - [$row_box xMin]) / $site_width * $site_width)}]
    set end [expr {min($right, [$row_box xMax])}]
    while {$x + [$decap getWidth] <= $end} {
      set fill [odb::dbInst_create $block $decap channel_fill_$fill_count]
      $fill setOrient [$row getOrient]
      $fill setLocation $x [$row_box yMin]
      $fill setPlacementStatus FIRM
      incr x [$decap getWidth]
      incr fill_count
    }
  }
}
odb::dbStringProperty_create $block banksia_channels $channels
puts "channels: [llength $channels] blockages held by $fill_count fixed decaps for global placement"

# bounds sit outside the hold-buffer channels
set channel 10.0
set clearance 1.0
# Bounds are fences for both placers, and repair and the clock tree later add cells inside them, so each is
# sized from its cells' area at the floorplan at 60%, under the global placement density of about 70%.
set density 0.60

# cells of a unit by hierarchy prefix
proc unit_cells {block prefixes {excluded {}}} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set member 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set member 1
      }
    }
    foreach prefix $excluded {
      if {[string first $prefix $name] == 0} {
        set member 0
      }
    }
    if {$member} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {cells micron} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}

# edges on the site and row grid, or the legalizer reports cells across them as outside their bound
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc make_bound {block name cells box} {
  set micron [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $micron)}}] left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "bound %s: %d cells, x %.2f to %.2f, y %.2f to %.2f um" $name [llength $cells] \
    [expr {double($left) / $micron}] [expr {double($right) / $micron}] [expr {double($bottom) / $micron}] \
    [expr {double($top) / $micron}]]
}

set east_copy {u_converter/color_east u_converter/u_east_gate/}

# west of centre
# Hazard tracker, issue unit and tile directory, in a tall strip against the queue channel, so that lanes 0 and
# 1 keep the rest of the band west of the banks. The tile directory and the issue unit drifted east of the banks
# in release 1.1.
set cells [unit_cells $block {u_hazard/ u_issue/ u_directory/}]
set left [snap [expr {$queue_east + $channel + $clearance}] $core_left $site_step]
set height [snap [expr {0.6 * ($core_top - $core_bottom)}] 0.0 $row_height]
set width [snap [expr {[cell_area $cells $micron] / $density / $height}] 0.0 $site_step]
set bottom [snap [expr {$center_y - $height / 2.0}] $core_bottom $row_height]
set top [expr {$bottom + $height}]
make_bound $block west_of_centre $cells [list $left $bottom [expr {$left + $width}] $top]

# east copy of converter stage 2
# It must sit east of the banks, so that the color crosses them in cycle 4 to 5 and lanes 2 and 3 load it
# locally. In release 1.1 it lay beside the west copy.
set cells [unit_cells $block $east_copy]
set left [snap [expr {$bank_east + $channel + $clearance}] $core_left $site_step]
set width [snap 6.0 0.0 $site_step]
set height [expr {max(4 * $row_height, [cell_area $cells $micron] / $density / $width)}]
set bottom [snap [expr {$center_y - $height / 2.0}] $core_bottom $row_height]
set top [snap [expr {$center_y + $height / 2.0}] $core_bottom $row_height]
make_bound $block converter_east $cells [list $left $bottom [expr {$left + $width}] $top]
set converter_bottom $bottom
set converter_top $top

# lanes 2 and 3, south-east and north-east of the banks
# In release 1.1 a fifth of lane 3 reached west over banks 0 and 1, and with lane 3 alone bounded lane 2 wrapped
# round its bound to the north. Both stay east of the bank channel and leave the east strip to the L2 engine.
# Their bounds are sized at 72%, because at 60% the engine's registers were packed into 16 um beside its pins,
# and global routing could not clear the overflow around its eviction clock gate after the repairs (run
# rev2_route).
set lane_density 0.72
set left [snap [expr {$bank_east + $channel + $clearance}] $core_left $site_step]
set cells [unit_cells $block {gen_lane[2].u_lane/}]
set top [expr {$converter_bottom - $row_height}]
set width [snap [expr {[cell_area $cells $micron] / $lane_density / ($top - $core_bottom)}] 0.0 $site_step]
make_bound $block lane2 $cells [list $left $core_bottom [expr {$left + $width}] $top]

set cells [unit_cells $block {gen_lane[3].u_lane/}]
set bottom [expr {$converter_top + $row_height}]
set width [snap [expr {[cell_area $cells $micron] / $lane_density / ($core_top - $bottom)}] 0.0 $site_step]
make_bound $block lane3 $cells [list $left $bottom [expr {$left + $width}] $core_top]

# spare cells after the bounds, so that those inside a bound join it
source $::env(BANKSIA_FLOW)/spare_cells.tcl
