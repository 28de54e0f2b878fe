# guard slack and each risk group's share, setup at SS in ps
# Both are derived in the specification, section Leakage recovery. A group is a list of parts, each a list of
# startpoint pins (empty for any) and endpoint pins, so that its worst slack is the worst over its parts.
set guard_slack 10.0

set risk_groups [dict create]

# hazard compare and the hold into the input stage
dict set risk_groups hazard share 25.0
dict set risk_groups hazard parts {
  {{} {
    u_hazard/entry_match*/D
    u_input_queue/u_head_gate/u_icg/ENA
    u_issue/u_issue_gate/u_icg/ENA
    u_converter/u_align_gate/u_icg/ENA
    u_issue/issue_valid*/D
    u_issue/read_port_busy*/D
    u_input_queue/read_pointer*/D
    u_input_queue/read_valid*/D
    u_input_queue/head_valid*/D
    u_input_queue/u_ram_*/u_macro/ren_in
    u_input_queue/u_ram_*/u_macro/raddr_in*
    u_input_queue/prefetch_valid*/D
    u_input_queue/u_prefetch_gate/u_icg/ENA
    u_input_queue/write_pointer*/D
    u_input_stage/credit_return*/D
    u_input_queue/u_ram_*/u_macro/wen_in
    u_input_queue/u_ram_*/u_macro/waddr_in*
  }}
}

# tile-bank read into the bank read register and the lanes, and lane results and fill beats back to the banks'
# write pins
dict set risk_groups read_modify_write share 20.0
dict set risk_groups read_modify_write parts {
  {{u_tile_buffer/u_bank*/u_macro/rclk} {u_tile_buffer/pipe_read_data*/D gen_lane*/D}}
  {{gen_lane*/CLK u_write_back/*/CLK u_l2_engine/*/CLK} {
    u_tile_buffer/u_bank*/u_macro/wdata_in*
    u_tile_buffer/u_bank*/u_macro/wmask_in*
    u_tile_buffer/u_bank*/u_macro/waddr_in*
    u_tile_buffer/u_bank*/u_macro/wen_in
  }}
}

# converter stage 2 copies to the lanes
dict set risk_groups color_broadcast share 25.0
dict set risk_groups color_broadcast parts {
  {{u_converter/color_west*/CLK u_converter/color_east*/CLK} {gen_lane*/D}}
}

# registers east of the bank block fed from west of it
# The issue unit, tile directory and metadata lie west of the banks in revision 2, and the east color copy east
# of them.
dict set risk_groups west_to_east share 25.0
dict set risk_groups west_to_east parts {
  {{
    u_input_stage/*/CLK
    u_input_queue/*/CLK
    u_input_queue/u_ram_*/u_macro/rclk
    u_converter/*/CLK
    u_hazard/*/CLK
    u_issue/*/CLK
    u_directory/*/CLK
    u_metadata/*/CLK
    gen_lane?0?.u_lane/*/CLK
    gen_lane?1?.u_lane/*/CLK
  } {
    gen_lane?2?.u_lane/*/D
    gen_lane?3?.u_lane/*/D
    u_l2_engine/*/D
    u_l2_engine/*/ENA
    u_converter/color_east*/D
  }}
}

# worst slack of a group in ps, setup (max) or hold (min), at one scene or over all of them
proc risk_group_slack {group side {scenes {}}} {
  set worst ""
  foreach part [dict get $::risk_groups $group parts] {
    lassign $part from to
    set options [list -path_delay $side -group_path_count 1]
    if {[llength $from]} {
      lappend options -from [get_pins -quiet $from]
    }
    lappend options -to [get_pins -quiet $to]
    if {[llength $scenes]} {
      lappend options -scenes $scenes
    }
    foreach end [find_timing_paths {*}$options] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# cells on some path of a group
proc risk_group_cells {group} {
  set cells {}
  foreach part [dict get $::risk_groups $group parts] {
    lassign $part from to
    set cone [get_fanin -to [get_pins -quiet $to] -flat -only_cells]
    if {[llength $from]} {
      set reach {}
      set outputs [get_pins -of_objects [get_cells -of_objects [get_pins -quiet $from]] -filter "direction == output"]
      foreach cell [get_fanout -from $outputs -flat -only_cells] {
        dict set reach [get_full_name $cell] 1
      }
      set cone [lmap cell $cone { expr {[dict exists $reach [get_full_name $cell]] ? $cell : [continue]} }]
    }
    foreach cell $cone {
      dict set cells [get_full_name $cell] 1
    }
  }
  return [dict keys $cells]
}
