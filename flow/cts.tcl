source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing_report.tcl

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

  set buffer [odb::dbInst_create $::block $clock_buffer sram_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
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
