source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl

require_timing_setup

# repair buffers and clones join the supply nets here
global_connect
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
