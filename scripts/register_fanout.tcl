set project_dir [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report {verdict name detail} {
  puts "$verdict $name: $detail"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

if {![info exists ::env(FINAL_DB)] || ![file exists $::env(FINAL_DB)]} {
  error "no database at [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : {FINAL_DB (unset)}}]"
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the pins and ports a net reaches through buffers and inverters
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set onward [output_of $inst]
    if {[is_repeater $inst] && $onward ne "NULL"} {
      lappend found {*}[sinks $onward]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# the driver of a net behind buffers, with the inversions passed
proc source {net {inverted 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} {
          return [list NULL $inverted]
        }
        return [source $input [expr {$inverted ^ [is_inverter $inst]}]]
      }
      return [list $iterm $inverted]
    }
  }
  return [list NULL $inverted]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc source_name {net} {
  if {$net eq "NULL"} {
    return "unconnected"
  }
  lassign [source $net] object inverted
  if {$object eq "NULL"} {
    return "undriven"
  }
  if {[string match *dbBTerm $object]} {
    return "port [$object getName] [expr {$inverted ? "inverted" : ""}]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName] [expr {$inverted ? "inverted" : ""}]"
}

# the clock root behind a clock pin: the port or the clock gate, through the tree
proc clock_root {net} {
  lassign [source $net] object inverted
  if {$object eq "NULL"} {
    return "undriven"
  }
  if {[string match *dbBTerm $object]} {
    return "port [$object getName]"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# loads of every register of the synthesizer and tracker
set limit 16
set over {}
set most 0
set most_name ""
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_sample_path|u_tracker)\.} [$inst getName]] || ![is_register $inst]} {
    continue
  }
  incr registers
  set net [output_of $inst]
  set loads [expr {$net eq "NULL" ? 0 : [llength [sinks $net]]}]
  if {$loads > $most} {
    set most $loads
    set most_name [$inst getName]
  }
  if {$loads > $limit} {
    lappend over "[$inst getName] ($loads)"
  }
}
report [expr {[llength $over] ? "FAIL" : "PASS"}] fanout \
  "[llength $over] of $registers registers over $limit loads through buffers and inverters, most $most ($most_name) [lrange $over 0 4]"

# chain order from the stitching
set chains_file [expr {[info exists ::env(CHAINS_FILE)] ? $::env(CHAINS_FILE) : "[file dirname $::env(FINAL_DB)]/scan_chains.txt"}]
if {![file exists $chains_file]} {
  error "no chain listing at $chains_file"
}
set listing [open $chains_file]
set position {}
set chains {}
foreach line [split [read $listing] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
    error "$chains_file: cannot read '$line'"
  }
  dict lappend chains $chain $name
  dict set position $name [list $chain [expr {[llength [dict get $chains $chain]] - 1}]]
}
close $listing

# every clone has its original's D, SE and clock, and its own place in a chain
set enable [$block findBTerm scan_en]
set clones 0
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)_clone\d+$} $name -> original_name] || ![is_register $inst]} {
    continue
  }
  incr clones
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    lappend problems "$name has no original"
    continue
  }
  if {[regsub {x\d+_.*$} [[$inst getMaster] getName] {}] ne [regsub {x\d+_.*$} [[$original getMaster] getName] {}]} {
    lappend problems "$name is a [[$inst getMaster] getName], its original a [[$original getMaster] getName]"
  }
  foreach pin {D SE} {
    set own [source_name [pin_net $inst $pin]]
    set theirs [source_name [pin_net $original $pin]]
    if {$own ne $theirs} {
      lappend problems "$name/$pin comes from $own, its original's from $theirs"
    }
  }
  set own [clock_root [pin_net $inst CLK]]
  set theirs [clock_root [pin_net $original CLK]]
  if {$own ne $theirs} {
    lappend problems "$name is clocked from $own, its original from $theirs"
  }
  if {[string trim [source_name [pin_net $inst SE]]] ne "port scan_en"} {
    lappend problems "$name/SE is not on scan_en"
  }

  if {![dict exists $position $name]} {
    lappend problems "$name is in no chain of $chains_file"
    continue
  }
  lassign [dict get $position $name] chain index
  set members [dict get $chains $chain]
  set scan_in [pin_net $inst SI]
  lassign [expr {$scan_in eq "NULL" ? {NULL 0} : [source $scan_in]}] driver inverted
  if {$index == 0} {
    set expected "scan_in_gate_$chain"
  } else {
    set expected [lindex $members [expr {$index - 1}]]
  }
  if {$driver eq "NULL" || ![string match *dbITerm $driver] || [[$driver getInst] getName] ne $expected || $inverted} {
    lappend problems "$name/SI is not driven by $expected"
  }
  set next [expr {$index == [llength $members] - 1 ? "scan_out_gate_$chain" : [lindex $members [expr {$index + 1}]]}]
  set reached 0
  set output [output_of $inst]
  if {$output ne "NULL"} {
    foreach sink [sinks $output] {
      if {[string match *dbITerm $sink] && [[$sink getInst] getName] eq $next} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend problems "$name does not reach $next"
  }
}
report [expr {$clones == 0 || [llength $problems] ? "FAIL" : "PASS"}] clones \
  "$clones clones, [llength $problems] faults [lrange $problems 0 4]"

puts "register_fanout: $failures failures on $::env(FINAL_DB)"
if {$failures} {
  exit 1
}
