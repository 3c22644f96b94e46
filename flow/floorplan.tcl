source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl

read_constraints_strictly
require_timing_setup

swap_to_scan
