source $::env(CONSTRAINTS_DIR)/func.sdc

# The flow leaves scan_en free so that the chains get hold repair, and
# sign-off holds it in each mode. Paths from the scan inputs and the enable
# and to the scan outputs then get the shift period of 4,000 ps, which is
# about four clk cycles or two aclk cycles, counted at the capturing
# clock so that hold stays at the launching edge.
unset_case_analysis [get_ports scan_en]
set scan_inputs [get_ports {scan_en scan_in[*]}]
foreach {clock cycles} {clk 4 aclk 2} {
  set_multicycle_path -setup -end $cycles -from $scan_inputs -to [get_clocks $clock]
  set_multicycle_path -hold -end [expr {$cycles - 1}] -from $scan_inputs -to [get_clocks $clock]
}
set_multicycle_path -setup -end 4 -to $core_scan_outputs
set_multicycle_path -hold -end 3 -to $core_scan_outputs
set_multicycle_path -setup -end 2 -to [get_ports {scan_out[7]}]
set_multicycle_path -hold -end 1 -to [get_ports {scan_out[7]}]
