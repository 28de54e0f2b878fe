# supply pins of the buffers that placement and repair have added
global_connect

# channel blockages back in place of the decaps that held them during global placement
set block [ord::get_db_block]
set channels [odb::dbStringProperty_find $block banksia_channels]
if {$channels ne "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match channel_fill_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach channel [$channels getValue] {
    lassign $channel left bottom right top
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setSoft
  }
  puts "channels: [llength [$channels getValue]] blockages restored"
  odb::dbProperty_destroy $channels
}

# cells added inside a bound join it
# Buffers from repair belong to no unit, and the legalizer would push every one of them out of the fences.
set adopted 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
  }
}
puts "bounds: $adopted added cells joined the bound they lie in"
