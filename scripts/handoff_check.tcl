# port figures in ps under one set of constraints, keyed {port launch capture check edge figure}
# An input's arrival holds its delay and reference pin, and its requirement is the latest (setup) or earliest
# (hold) arrival that the worst endpoint accepts. An output's arrival is the block's own, and its requirement
# holds the output delay and reference pin.
proc port_figures {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    foreach edge {rise fall} {
      set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      foreach end [sta::find_timing_paths $option $port -path_delay min_max -group_path_count 80 -endpoint_path_count 4] {
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set key [list $name [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
          [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] $check $edge]
        if {$direction eq "input"} {
          set arrival [expr {[[[$end path] start_path] arrival] * 1e12}]
          set slack [expr {[$end slack] * 1e12}]
          set requirement [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
        } else {
          set arrival [expr {[$end data_arrival_time] * 1e12}]
          set requirement [expr {[$end data_required_time] * 1e12}]
        }
        foreach {figure value setup_worst hold_worst} [list arrival $arrival max min requirement $requirement min max] {
          set worst [expr {$check eq "setup" ? $setup_worst : $hold_worst}]
          set at [concat $key $figure]
          if {![dict exists $figures $at] || $value == [::tcl::mathfunc::$worst $value [dict get $figures $at]]} {
            dict set figures $at $value
          }
        }
      }
    }
  }
  return $figures
}

set step $::env(VIEW_CHECK_STEP)
set work $::env(VIEW_CHECK_WORK)
file mkdir $work

# project constraints on the routed netlist, as sign-off reads them
# The session runs in openroad with the LEFs, because the arrival helper leaves the macros out of the mean
# only where it finds them in the database. The parasitics are read again after the constraints, since the
# timer keeps the reduced nets from the helper's arrivals.
if {$step eq "project"} {
  foreach file $::env($::env(VIEW_CHECK_CORNER)_LIB_FILES) {
    read_liberty $file
  }
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design banksia_rop
  read_spef $::env(VIEW_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_CHECK_SDC)
  read_spef $::env(VIEW_CHECK_SPEF)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  set out [open $work/project.tsv.tmp w]
  dict for {key value} [port_figures] {
    puts $out [join [concat $key [format %.4f $value]] \t]
  }
  close $out
  file rename -force $work/project.tsv.tmp $work/project.tsv
  exit
}

# hand-off constraints on the routed netlist in plain sta, against the project's figures
if {$step eq "handoff"} {
  foreach file $::env(VIEW_CHECK_LIBS) {
    read_liberty $file
  }
  read_verilog $::env(VIEW_CHECK_NETLIST)
  link_design banksia_rop
  read_spef $::env(VIEW_CHECK_SPEF)
  read_sdc $::env(VIEW_CHECK_SDC)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set handoff [port_figures]

  set project [dict create]
  set file [open $work/project.tsv]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      error "unread line in $work/project.tsv: $line"
    }
    dict set project [lrange $fields 0 5] [lindex $fields 6]
  }
  close $file
  if {![dict size $project] || ![dict size $handoff]} {
    error "nothing to compare: [dict size $project] project figures, [dict size $handoff] hand-off figures"
  }

  # comparison, worst difference by bus
  set tolerance $::env(VIEW_CHECK_TOLERANCE)
  set failures {}
  set largest 0.0
  set rows [dict create]
  dict for {key value} $project {
    lassign $key pin launch capture check edge figure
    regsub {\[\d+\]$} $pin {} group
    set row [list $group $launch $capture $check $figure]
    dict set rows $row bits $pin 1
    if {![dict exists $handoff $key]} {
      lappend failures "no hand-off figure for $key (project [format %.2f $value])"
      continue
    }
    set difference [expr {[dict get $handoff $key] - $value}]
    set largest [expr {max($largest, abs($difference))}]
    if {![dict exists $rows $row worst] || abs($difference) > abs([dict get $rows $row worst])} {
      dict set rows $row worst $difference
    }
    if {abs($difference) > $tolerance} {
      lappend failures "$key: hand-off [format %.2f [dict get $handoff $key]], project [format %.2f $value]"
    }
  }
  dict for {key value} $handoff {
    if {![dict exists $project $key]} {
      lappend failures "hand-off figure without a project figure: $key ([format %.2f $value])"
    }
  }

  set report [open $::env(VIEW_CHECK_REPORT) w]
  set lines [list "[file tail $::env(VIEW_CHECK_SDC)] against the project constraints, [file tail $::env(VIEW_CHECK_REPORT)], tolerance $tolerance ps"]
  lappend lines [format "%-16s %-11s %-11s %-6s %-12s %5s %9s" group launch capture check figure bits worst]
  foreach row [lsort [dict keys $rows]] {
    set worst -
    if {[dict exists $rows $row worst]} {
      set worst [format %.3f [dict get $rows $row worst]]
    }
    lappend lines [format "%-16s %-11s %-11s %-6s %-12s %5d %9s" {*}$row [dict size [dict get $rows $row bits]] $worst]
  }
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines "worst difference [format %.4f $largest] ps over [dict size $project] project figures"
  lappend lines [expr {[llength $failures] ? "constraint check FAILED: [llength $failures] figures" : "constraint check passed"}]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  exit [expr {[llength $failures] > 0}]
}

error "unknown step $step"
