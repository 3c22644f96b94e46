read_db $::env(GLOBAL_DB)
source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/checks.tcl

# buffers, clones and scan gates of global placement join the supply nets
global_connect
require_supplies

detailed_placement
write_db $::env(LEGAL_DB)
