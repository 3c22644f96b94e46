source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl

global_connect
require_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
