source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing_report.tcl

# The builder leaves some clock nets with more than 16 register clock pins,
# or with their driver far from them (the last level of the small gated
# trees, and the long-wire buffers of -repair_clock_nets). After global
# routing those reached 60 to 144 ps of slew at TT, where sign-off allows
# 60 ps at a clock pin, while nets of at most 16 pins within 40 um of
# half-perimeter, driver included, stayed under 45 ps. The pins of each such
# net are divided into groups of at most 16 within 30 um, and each group gets
# a BUFx4f at its centre on the net that fed the old driver, so the tree
# keeps its depth.
proc pin_box {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc pin_span {pins} {
  lassign [pin_box $pins] x0 y0 x1 y1
  return [microns [expr {$x1 - $x0 + $y1 - $y0}]]
}

proc pin_groups {pins size span} {
  if {[llength $pins] <= $size && [pin_span $pins] <= $span} {
    return [list $pins]
  }
  lassign [pin_box $pins] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_groups [lrange $sorted 0 $half-1] $size $span] \
    [pin_groups [lrange $sorted $half end] $size $span]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {master buffer_name net_name x y parent} {
  set buffer [odb::dbInst_create $::block $master $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  return $net
}

set split_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set split_nets {}
foreach net [$::block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [list $iterm {*}[inst_centre $inst]]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set reach [concat $pins [list [list $driver {*}[inst_centre [$driver getInst]]]]]
  if {[llength $pins] > 16 || [pin_span $reach] > 40.0} {
    lappend split_nets $net
  }
}

# The builder's dummy loads (inverters with no output) balanced the
# capacitance of the old net and are taken out with it. Other loads, such as
# the next buffer of a delay chain, stay on the old driver.
set split_index 0
foreach net $split_nets {
  set driver [$net getFirstOutput]
  set old_buffer [$driver getInst]
  set parent [[$old_buffer findITerm A] getNet]
  set pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [list $iterm {*}[inst_centre $inst]]
    } elseif {[string match INV* [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
    } else {
      incr others
    }
  }
  set groups [pin_groups $pins 16 30.0]
  puts "[$net getName] from [$old_buffer getName] ([[$old_buffer getMaster] getName]):\
    [llength $pins] pins over [format %.1f [pin_span $pins]] um in [llength $groups] groups"

  foreach group $groups {
    set xs [lmap pin $group {lindex $pin 1}]
    set ys [lmap pin $group {lindex $pin 2}]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]) - [$split_buffer getWidth] / 2}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]) - [$split_buffer getHeight] / 2}]
    set group_net [add_clock_buffer $split_buffer clock_split_buffer_$split_index clock_split_$split_index $x $y $parent]
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr split_index
  }
  if {!$others} {
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $net
  }
}
puts "[llength $split_nets] clock nets split into $split_index groups"

# ungated leaf nets of clk, reached from the port through tree buffers only
set leaves {}
set pending [list [$::block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match SDF* $master] && [$net getFirstOutput] ne "NULL" && $net ni $leaves} {
      lappend leaves $net
    }
  }
}

# Each SRAM gets a tree buffer of its own beside its clock pin, driven by the
# net that feeds the nearest leaf buffer, so that it is clocked at the same
# depth as the flops around it.
set clock_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set sram_clock_pins {}
foreach macro [$::block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] eq "NULL"} {
      lappend sram_clock_pins $pin
    }
  }
}
set index 0
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  set nearest {}
  set best 1e18
  foreach leaf $leaves {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set macro_box [$macro getBBox]
  set step [expr {round(3.0 * $::units)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $step - [$clock_buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $step}]
  }
  set y [expr {min($pin_y, [$macro_box yMax] - [$clock_buffer getHeight])}]

  set net [add_clock_buffer $clock_buffer sram_clock_buffer_$index sram_clock_$index $x $y $parent]
  $pin connect $net
  puts "[$macro getName] clocked from [$parent getName], [format %.1f [microns $best]] um from its leaf buffer"
  incr index
}

# aclk is edge-aligned with clk and timed as synchronous with it, but its
# small tree arrives about 290 ps before clk's at the slow corner. Buffers are
# added at its port until its flops are clocked within 10 ps of clk's mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_box [[lindex [[$::block findBTerm aclk] getBPins] 0] getBBox]
set port_location [list [microns [$port_box xCenter]] [microns [$port_box yCenter]]]
set stage 0
while {[flop_clock_mean clk] - [flop_clock_mean aclk] > 10.0 && $stage < 40} {
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -net [get_nets aclk] \
    -location $port_location -buffer_name aclk_delay_$stage -net_name aclk_delay_$stage
  incr stage
}
puts [format "aclk delayed by %d buffers, flop means %.1f ps (clk) and %.1f ps (aclk)" \
  $stage [flop_clock_mean clk] [flop_clock_mean aclk]]

global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(SDC_FILE_FLOW)
require_timing_setup
estimate_parasitics -placement
report_clock_sinks
report_corner_slacks

# The kit's delay cells (HB*) are barred by the platform's size pattern. They
# are freed for hold repair, which would otherwise string plain buffers in
# front of the SRAM inputs and the scan inputs.
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
require_supplies

estimate_parasitics -placement
report_clock_sinks
report_corner_slacks
