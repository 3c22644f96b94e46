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
