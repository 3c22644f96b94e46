source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(SDC_FILE_FLOW)
require_timing_setup

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
require_supplies
