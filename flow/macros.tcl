set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set center_x [expr {($core_left + $core_right) / 2.0}]
set center_y [expr {($core_bottom + $core_top) / 2.0}]

set queue_inset 12.0
set channel 10.0
set gap 2.16

# placement grid
# Corners go on the sites in x and, in y, on a pitch that is a multiple of both the row height and the M4
# track pitch, so that the macro edges meet row boundaries and the M4 pins sit on tracks.
set site [[lindex [$block getRows] 0] getSite]
set x_pitch [$site getWidth]
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set y_pitch [$site getHeight]
while {$y_pitch % $track_pitch != 0} {
  incr y_pitch [$site getHeight]
}

proc find_macro {path master_name} {
  set inst [[ord::get_db_block] findInst $path]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "macro $path not found"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $master_name || ![$master isBlock]} {
    utl::error FLW 902 "$path is a [$master getName], not a $master_name"
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

proc on_grid {value pitch {direction nearest}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {$value * $micron / $pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {round($steps)}]
  }
  return [expr {$steps * $pitch / double($micron)}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# queue macros, stacked and centred against the west edge with their pins facing east
set queue_low [find_macro u_input_queue/u_ram_low/u_macro fakeregfile_64x64]
set queue_high [find_macro u_input_queue/u_ram_high/u_macro fakeregfile_64x64]
lassign [macro_size $queue_low] queue_width queue_height
set queue_x [on_grid [expr {$core_left + $queue_inset}] $x_pitch]
set queue_low_y [on_grid [expr {$center_y - $queue_height - $gap / 2.0}] $y_pitch]
set queue_high_y [on_grid [expr {$queue_low_y + $queue_height + $gap}] $y_pitch up]
put_macro $queue_low $queue_x $queue_low_y MY
put_macro $queue_high $queue_x $queue_high_y MY

# tile banks in a 2x2 block at the centre, pins facing out to the lanes on each side
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro u_tile_buffer/u_bank$index/u_macro fakeregfile_128x64]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set west_x [on_grid [expr {$center_x - $gap / 2.0 - $bank_width}] $x_pitch]
set east_x [on_grid [expr {$west_x + $bank_width + $gap}] $x_pitch up]
set lower_y [on_grid [expr {$center_y - $gap / 2.0 - $bank_height}] $y_pitch]
set upper_y [on_grid [expr {$lower_y + $bank_height + $gap}] $y_pitch up]
put_macro [lindex $banks 0] $west_x $upper_y R0
put_macro [lindex $banks 1] $east_x $upper_y MY
put_macro [lindex $banks 2] $west_x $lower_y R0
put_macro [lindex $banks 3] $east_x $lower_y MY

# hold-buffer channels at the pin edges, kept free of logic during global placement
proc channel_blockage {inst side width} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr {double([$box xMin]) / $micron}]
  set right [expr {double([$box xMax]) / $micron}]
  set bottom [expr {double([$box yMin]) / $micron}]
  set top [expr {double([$box yMax]) / $micron}]
  if {$side eq "east"} {
    set region [list $right $bottom [expr {$right + $width}] $top]
  } else {
    set region [list [expr {$left - $width}] $bottom $left $top]
  }
  create_blockage -region $region -soft
}

channel_blockage $queue_low east $channel
channel_blockage $queue_high east $channel
channel_blockage [lindex $banks 0] west $channel
channel_blockage [lindex $banks 2] west $channel
channel_blockage [lindex $banks 1] east $channel
channel_blockage [lindex $banks 3] east $channel
