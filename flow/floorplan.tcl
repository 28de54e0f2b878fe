set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# row and site pitch
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]

# outline
# The die is frozen at RTL freeze, so that the bump feed points stay on their straps. The core sits four rows
# inside it on every side.
set margin [expr {4 * $row_height}]
lassign $::env(BANKSIA_DIE) die_width die_height
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
if {abs($core_height + 2 * $margin - $die_height) > 0.001 || abs($core_width + 2 * $margin - $die_width) > 0.001} {
  utl::error FLW 903 "die $die_width x $die_height um is not a whole number of rows and sites inside the margin"
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# outline that the starting utilization would give, for comparison
# The die height h solves (aspect * h - 2m) (h - 2m) = core area.
set utilization [expr {$::env(BANKSIA_UTILIZATION) / 100.0}]
set aspect $::env(BANKSIA_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set sized_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: %s%% utilization would give a die of %.2f x %.2f um" $::env(BANKSIA_UTILIZATION) \
  [expr {$aspect * $sized_height}] $sized_height]
