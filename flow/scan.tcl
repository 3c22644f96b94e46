proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every flop becomes the kit's scan flop of the same drive. The kit's SDFH has
# only an inverted output, as the mapped DFFHQN has, so nothing else changes.
proc swap_to_scan {} {
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_flop [$inst getMaster]] || [string match SDFH* $name]} {
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $::block $master $inst_name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  utl::info FLW 901 "$swapped flops swapped to scan flops"
}

# the clock port behind a flop, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master] && ![is_inverter $master]} {
      set net [input_net $driver]
    } else {
      error "[[$iterm getInst] getName] is clocked through [$driver getName] ([$master getName])"
    }
  }
  error "[[$iterm getInst] getName] has no clock"
}

proc location {inst} {
  return [lmap value [$inst getLocation] {microns $value}]
}

# one U-shaped path per chain: east along the lower half of its band, back
# west along the upper half, so both ends lie near the west edge
proc order_chains {flops count} {
  set by_y [lsort -real -index 2 [lmap inst $flops {list $inst {*}[location $inst]}]]
  set total [llength $by_y]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set lower [lsort -real -index 1 [lrange $by_y $first [expr {$middle - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $by_y $middle $last]]
    lappend chains [lmap row [concat $lower $upper] {lindex $row 0}]
  }
  return $chains
}

proc gate {name input enable near} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm B] connect $enable
  $cell setLocation {*}[$near getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# The scan ports are wired after the flow buffers its ports, so each gets its
# port buffer here, placed inside the core beside its pin.
proc port_buffer {name input port} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  [$cell findITerm A] connect $input
  set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {round(($::core_left + 1.0) * $::units)}]
  $cell setLocation $x [$pin_box yMin]
  $cell setPlacementStatus PLACED
  return $cell
}

# Drive a port from a gate output, removing the tie and buffers that drove
# it. The port keeps its net, because the timer loses a port that is moved
# to another net.
proc redrive_port {name output} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_dead_cell $old
    }
  }
  $output connect $net
}

proc remove_dead_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set input [input_net $inst]
  odb::dbInst_destroy $inst
  if {$input eq "NULL" || [llength [$input getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers $iterm
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_dead_cell $driver
  }
  odb::dbNet_destroy $input
}

proc stitch_chains {chain_count aclk_chain} {
  set domains {clk {} aclk {}}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    if {![string match SDFH* [$master getName]]} {
      error "[$inst getName] is no scan flop"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "[$inst getName] is clocked by $root"
    }
    dict lappend domains $root $inst
  }
  if {![llength [dict get $domains aclk]]} {
    error "no flop on aclk for chain $aclk_chain"
  }

  set chains [order_chains [dict get $domains clk] [expr {$chain_count - 1}]]
  set chains [linsert $chains $aclk_chain [lindex [order_chains [dict get $domains aclk] 1] 0]]

  # Both ends of a chain pass a gate on scan_en. The kit's SDFH keeps a setup
  # and hold check on SI without a condition beside those that depend on SE,
  # so an ungated scan_in would still be timed against 890 ps in func.
  set first_flop [lindex $chains 0 0]
  set enable [[$first_flop findITerm SE] getNet]
  set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set input [port_buffer scan_in_buffer_$chain [port_net scan_in\[$chain\]] scan_in\[$chain\]]
    set buffered [odb::dbNet_create $::block scan_in_buffered_$chain]
    [$input findITerm Y] connect $buffered
    set head [gate scan_in_gate_$chain $buffered $enable [lindex $flops 0]]
    set previous [odb::dbNet_create $::block scan_in_gated_$chain]
    [$head findITerm Y] connect $previous
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block [$inst getName]_qn]
        [$inst findITerm QN] connect $previous
      }
      puts $listing "$chain [$inst getName]"
    }
    set tail [gate scan_out_gate_$chain $previous $enable [lindex $flops end]]
    set gated [odb::dbNet_create $::block scan_out_gated_$chain]
    [$tail findITerm Y] connect $gated
    set buffer [port_buffer scan_out_buffer_$chain $gated scan_out\[$chain\]]
    redrive_port scan_out\[$chain\] [$buffer findITerm Y]
    utl::info FLW 902 "chain $chain: [llength $flops] flops"
  }
  close $listing
}
