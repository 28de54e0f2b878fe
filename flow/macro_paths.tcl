# setup slack of every register-file pin by pin group, worst and count under 94 ps
# 94 ps is what the slow-corner memory model adds to clock to output, so the count shows the pins whose paths
# the model alone could turn negative.
set model_margin 94.0
set pin_groups {
  "read data" rdata_out* "read address" raddr_in* "write address" waddr_in* "write data" wdata_in*
  mask wmask_in* enables {ren_in wen_in}
}

set macro_lines {}
lappend macro_lines [format "%-34s %-13s %5s %9s %9s  %s" macro group pins "WNS (ps)" "< $model_margin" "worst path"]
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $inst]
  foreach {group patterns} $pin_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $name/$pattern]
    }
    set worst ""
    set worst_pin ""
    set below 0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {$slack < $model_margin} {
        incr below
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    if {$worst eq ""} {
      lappend macro_lines [format "%-34s %-13s %5d %9s %9d  unconstrained" $name $group [llength $pins] - 0]
      continue
    }
    set path [lindex [find_timing_paths -through $worst_pin -path_delay max -corner WC] 0]
    set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    lappend macro_lines [format "%-34s %-13s %5d %9.1f %9d  %s" $name $group [llength $pins] $worst $below $ends]
  }
}
puts [join $macro_lines "\n"]
