set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set ::env(FLOW_DIR) $flow_dir
set misses 0

proc report {name ok detail} {
  puts "[expr {$ok ? "PASS" : "MISS"}] $name: $detail"
  if {!$ok} {
    incr ::misses
  }
}

# flow settings, as config.mk exports them
set settings {}
set config [open $flow_dir/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
proc setting {key} {
  if {![dict exists $::settings $key]} {
    error "flow/config.mk sets no $key"
  }
  return [dict get $::settings $key]
}
if {![info exists ::env(SPURS)]} {
  set ::env(SPURS) [setting SPURS]
}

read_db $::env(PLACED_DB)
source $flow_dir/geometry.tcl
source $flow_dir/scan.tcl
source $flow_dir/clone.tcl

proc box {object} {
  set bbox [$object getBBox]
  return [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {microns $value}]
}

# utilization at the floorplan: cells and macros over the core, after the
# flops became scan flops and before taps
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set used 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
report utilization [expr {abs($utilization - 0.54) <= 0.02}] \
  [format "%.1f%% at the floorplan (54%% +- 2)" [expr {100 * $utilization}]]

# outline: about 1.4:1 with the long side on the east edge
set die [$::block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
report aspect [expr {abs($aspect - 1.4) <= 0.05}] \
  [format "height over width %.3f (1.4 +- 0.05), %.2f x %.2f um" $aspect [microns [$die dx]] [microns [$die dy]]]

# macros
set tables [macros_of fakeram_256x128]
set contexts [macros_of fakeram7_64x256]
set histories [macros_of fakeram7_256x32]
report macro_count [expr {[llength $tables] == 2 && [llength $contexts] == 2 && [llength $histories] == $::env(SPURS)}] \
  "[llength $tables] spur tables, [llength $contexts] contexts, [llength $histories] histories"
set problems {}
set columns {}
foreach table $tables context $contexts orient {MY R0} {
  lassign [box $table] tx0 ty0 tx1 ty1
  lassign [box $context] cx0 cy0 cx1 cy1
  foreach inst [list $table $context] {
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend problems "[$inst getName] is not fixed"
    }
  }
  if {abs($tx0 - $cx0) > 0.01 || $ty0 < $cy1 - 0.01} {
    lappend problems "[$table getName] does not stand above [$context getName]"
  }
  if {$::core_top - $ty1 > 1.0} {
    lappend problems "[$table getName] is [format %.2f [expr {$::core_top - $ty1}]] um below the core top"
  }
  lappend columns [list $cx0 $cx1 $cy0]
}
lassign [lindex $columns 0] west_left west_right west_bottom
lassign [lindex $columns 1] east_left east_right east_bottom
if {$west_left - $::core_left > 1.0} {
  lappend problems "the western column is [format %.2f [expr {$west_left - $::core_left}]] um off the core edge"
}
set channel [expr {$east_left - $west_right}]
if {$channel < 20.0} {
  lappend problems "the channel is [format %.2f $channel] um wide"
}
set history_x {}
foreach inst $histories {
  lassign [box $inst] hx0 hy0 hx1 hy1
  lappend history_x $hx0
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName] is [$inst getOrient], not R0"
  }
  if {$hx0 < $east_right + 14.0 || $hx1 > $::core_right - 14.0} {
    lappend problems "[$inst getName] leaves no lanes on one side"
  }
}
if {[llength [lsort -unique -real $history_x]] > 1} {
  lappend problems "the history macros are not in one column"
}
report macros [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : [format "two columns and a channel of %.2f um, histories in one column facing west" $channel]}]

# keep-outs: no row under 14 um, and no cell within the halo of a macro
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set short {}
foreach row [$::block getRows] {
  if {[microns [[$row getBBox] dx]] < 14.0} {
    lappend short [$row getName]
  }
}
set intruders {}
set macro_boxes [lmap inst [concat $tables $contexts $histories] {box $inst}]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo_x + 0.001 && $x0 < $mx1 + $halo_x - 0.001 && $y1 > $my0 - $halo_y + 0.001 && $y0 < $my1 + $halo_y - 0.001} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report keepouts [expr {![llength $short] && ![llength $intruders]}] \
  "[llength $short] rows under 14 um, [llength $intruders] cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 4]"

# pins: sample pins on the east edge in the frozen order, clk on the north
# edge, every other pin on the west edge below the macro columns
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  lassign [$bterm getFirstPinLocation] ok x y
  if {!$ok} {
    return {}
  }
  return [list [microns $x] [microns $y]]
}
set frozen {}
set order [open $flow_dir/sample_pins.txt]
foreach line [split [read $order] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend frozen [string trim $line]
  }
}
close $order
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set problems {}
set placed {}
foreach name $frozen {
  set where [pin_place $name]
  if {![llength $where]} {
    lappend problems "$name is not placed"
    continue
  }
  lassign $where x y
  if {$x < $die_right - 0.5} {
    lappend problems "$name is off the east edge"
  }
  lappend placed [list $name $y]
}
set found [lmap row [lsort -real -decreasing -index 1 $placed] {lindex $row 0}]
if {$found ne $frozen} {
  for {set index 0} {$index < [llength $frozen]} {incr index} {
    if {[lindex $found $index] ne [lindex $frozen $index]} {
      lappend problems "pin [expr {$index + 1}] from the north is [lindex $found $index], not [lindex $frozen $index]"
      break
    }
  }
}
set samples [llength [lsearch -all -glob [lmap bterm [$::block getBTerms] {$bterm getName}] smp_*]]
if {$samples != [llength $frozen]} {
  lappend problems "$samples sample ports, [llength $frozen] in the frozen order"
}
report sample_pins [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $frozen] pins on the east edge in the frozen order"}]

set problems {}
lassign [pin_place clk] clock_x clock_y
if {$clock_y < $die_top - 0.5} {
  lappend problems "clk is off the north edge"
}
set column_bottom [expr {min($west_bottom, $east_bottom)}]
set west_count 0
foreach bterm [$::block getBTerms] {
  set name [$bterm getName]
  if {[string match smp_* $name] || $name eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $name] x y
  if {$x eq "" || $x > 0.5 || $y > $column_bottom} {
    lappend problems "$name is not on the west edge below the macro columns"
  }
  incr west_count
}
report pin_sides [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "clk north, $west_count pins west below [format %.1f $column_bottom] um"}]

# layers: signals on M1 to M7, supplies on M8 and M9 with their pins on M9
set problems {}
if {[setting MAX_ROUTING_LAYER] ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER]"
}
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$::block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          lappend problems "supply pin [$bterm getName] on [[$shape getTechLayer] getName]"
        }
      } elseif {$level > $top_signal} {
        lappend problems "pin [$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$::block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        lappend problems "net [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
set mesh {}
foreach name {VDD VSS} {
  set net [$::block findNet $name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set mesh $name [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $mesh $name $layer]} {
      lappend problems "$name has no straps on $layer"
    }
  }
}
report layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals up to M7, supply mesh on M8 and M9, supply pins on M9"}]

# scan chains from each scan_in to its scan_out, one clock each
proc loads_through_repeaters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]] && ![is_inverter [$inst getMaster]]} {
      set onward [output_net $inst]
      if {$onward ne "NULL"} {
        lappend found {*}[loads_through_repeaters $onward]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
proc enable_of {gate} {
  set net [[$gate findITerm B] getNet]
  set enable [$::block findBTerm scan_en]
  while {$net ne "NULL"} {
    if {[lsearch -exact [$net getBTerms] $enable] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [[$iterm getInst] getMaster]] && ![is_inverter [[$iterm getInst] getMaster]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set net [input_net $driver]
  }
  return 0
}

# a scan input, or the gate in front of a scan output
proc scan_step {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  foreach load [loads_through_repeaters [output_net $inst]] {
    if {[lindex $load 0] eq "port" && [string match scan_out* [[lindex $load 1] getName]]} {
      return 1
    }
  }
  return 0
}

set chain_count [setting SCAN_CHAINS]
set aclk_chain [setting SCAN_ACLK_CHAIN]
set problems {}
set in_chains {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain == $aclk_chain ? "aclk" : "clk"}]
  set port [$::block findBTerm scan_in\[$chain\]]
  set loads [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [loads_through_repeaters [$port getNet]]}]
  lassign [lindex $loads 0] kind object
  set gate [expr {[llength $loads] == 1 && $kind eq "pin" ? [$object getInst] : ""}]
  if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]] || ![enable_of $gate]} {
    lappend problems "scan_in\[$chain\] does not reach its chain through a gate on scan_en"
    continue
  }
  set net [output_net $gate]
  set length 0
  set ended 0
  while {!$ended} {
    set next [loads_through_repeaters $net]
    if {[llength $next] != 1} {
      set next [lmap load $next {expr {[lindex $load 0] eq "pin" && [scan_step [lindex $load 1]] ? $load : [continue]}}]
      if {[llength $next] != 1} {
        lappend problems "chain $chain forks or breaks after $length flops"
        break
      }
    }
    lassign [lindex $next 0] kind load
    if {$kind ne "pin"} {
      lappend problems "chain $chain reaches a port without its gate"
      break
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $expected} {
        lappend problems "chain $chain holds [$inst getName] on $root"
      }
      if {[dict exists $in_chains [$inst getName]]} {
        lappend problems "[$inst getName] is in two chains"
        break
      }
      dict set in_chains [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match AND2* [[$inst getMaster] getName]]} {
      set out [loads_through_repeaters [output_net $inst]]
      lassign [lindex $out 0] kind port
      if {[llength $out] != 1 || $kind ne "port" || [$port getName] ne "scan_out\[$chain\]" || ![enable_of $inst]} {
        lappend problems "chain $chain does not end on scan_out\[$chain\] through a gate on scan_en"
      }
      set ended 1
    } else {
      lappend problems "chain $chain runs into [$inst getName]"
      break
    }
  }
  lappend lengths $length
}
set flops 0
set outside {}
foreach inst [$::block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    incr flops
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend outside "[$inst getName] is no scan flop"
    } elseif {![dict exists $in_chains [$inst getName]]} {
      lappend outside "[$inst getName] is in no chain"
    }
  }
}
if {[llength $outside]} {
  lappend problems "[llength $outside] flops outside the chains: [lrange $outside 0 2]"
}
report chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$flops flops in $chain_count chains of $lengths, chain $aclk_chain on aclk"}]

# loads of the synthesizer and tracker registers, through buffers and inverters
set limit [setting CLONE_MAX_LOADS]
set over {}
foreach inst [$::block getInsts] {
  if {![is_flop [$inst getMaster]] || [lindex [split [$inst getName] .] 0] ni [setting CLONE_MODULES]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [leaves $net 0]] > $limit} {
    lappend over [$inst getName]
  }
}
report register_loads [expr {$limit == 16 && ![llength $over]}] \
  "[llength $over] registers over $limit loads [lrange $over 0 2]"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
