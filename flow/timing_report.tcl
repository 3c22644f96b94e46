# mean late arrival of a clock at the flops, which the slow corner gives
proc flop_clock_mean {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock arrival at the sinks of each clock, late at the slow corner and early
# at the fast one, for flops, SRAM clock pins and the registers on port paths.
# The spread from the mean is what the port budgets see.
proc report_clock_sinks {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_full_name [[get_property $path endpoint] instance]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    lappend port_registers [get_full_name [[get_property $path startpoint] instance]]
  }
  set port_registers [lsort -unique $port_registers]

  foreach clock {clk aclk} {
    set groups [dict create flops {} srams {} gates {} ports {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        dict lappend groups srams $pin
      } elseif {[get_property $cell is_clock_gate]} {
        dict lappend groups gates $pin
      } else {
        dict lappend groups flops $pin
      }
      if {$name in $port_registers} {
        dict lappend groups ports $pin
      }
    }
    set flop_late {}
    set flop_early {}
    foreach pin [dict get $groups flops] {
      lappend flop_late [get_property $pin arrival_max_rise]
      lappend flop_early [get_property $pin arrival_min_rise]
    }
    set mean_late [expr {[tcl::mathop::+ {*}$flop_late] / [llength $flop_late]}]
    set mean_early [expr {[tcl::mathop::+ {*}$flop_early] / [llength $flop_early]}]
    dict for {group pins} $groups {
      if {![llength $pins]} continue
      set late [lmap pin $pins {get_property $pin arrival_max_rise}]
      set early [lmap pin $pins {get_property $pin arrival_min_rise}]
      set off_late [tcl::mathfunc::max {*}[lmap time $late {expr {abs($time - $mean_late)}}]]
      set off_early [tcl::mathfunc::max {*}[lmap time $early {expr {abs($time - $mean_early)}}]]
      puts [format "clock %-4s %-6s %5d pins  slow late %6.1f to %6.1f (off mean %5.1f)  fast early %6.1f to %6.1f (off mean %5.1f) ps" \
        $clock $group [llength $pins] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $off_late \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $off_early]
    }
    puts [format "clock %-4s flop mean slow late %.1f ps, fast early %.1f ps" $clock $mean_late $mean_early]
  }
}

# worst and total slack of setup and hold at each corner
proc report_corner_slacks {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "corner %-4s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $corner {*}$figures]
  }
}
