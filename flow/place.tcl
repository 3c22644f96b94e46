source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clone.tcl

clone_registers $::env(CLONE_MODULES) $::env(CLONE_MAX_LOADS)
stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_ACLK_CHAIN)
require_timing_setup
