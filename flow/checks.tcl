# Read the flow's SDC again and stop on any name that matches nothing; the
# timer itself only warns.
proc read_constraints_strictly {} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_loose $id $message
  }
  set failed [catch {source $::env(SDC_FILE_FLOW)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_loose ::sta::sta_warn
  if {$failed} {
    error "constraints: $message"
  }
  if {[llength $::unmatched]} {
    error "constraints match nothing: [join $::unmatched {; }]"
  }
}

proc require_timing_setup {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# every supply pin of every instance is on its net
proc require_supplies {} {
  set loose {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected: [lrange $loose 0 9]"
  }
}

# every macro inside the core, on the placement grid and clear of the others
proc require_legal_macros {} {
  set core [$::block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || ![$inst isFixed]} {
      lappend faults "[$inst getName] is off the grid or not fixed"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}
