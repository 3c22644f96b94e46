# Each of the flow's own checks must stop on its fault: a constraint that
# matches nothing, an input without a delay, a macro outside the core and a
# cell without its supply.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACED).odb 2_floorplan.sdc
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl
set missed 0

proc expect_failure {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "STOPPED $name: [string range $message 0 150]"
  } else {
    puts "PASSED $name, which should have stopped"
    incr ::missed
  }
}

set ::env(SDC_FILE_FLOW) $::env(PROJECT_CASES)/unmatched.sdc
expect_failure constraints {read_constraints_strictly}

unset_input_delay -clock clk [get_ports smp_i_valid]
expect_failure timing_setup {require_timing_setup}

set macro [lindex [macros_of fakeram7_256x32] 0]
$macro setPlacementStatus PLACED
$macro setLocation 0 0
expect_failure macros {require_legal_macros}

foreach inst [$::block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
expect_failure supplies {require_supplies}

if {$missed} {
  puts "flow checks: $missed faults passed"
  exit 1
}
puts "flow checks: every fault stopped its check"
