# One corner a session, since with both loaded the fast view takes the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

# The model would otherwise count the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
write_timing_model -scene $corner $out/spc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/spc.lef
  write_verilog $out/spc.v
}
