source $::env(CONSTRAINTS_DIR)/func.sdc

# The flow leaves scan_en free so that the chains get hold repair, and
# sign-off holds it in each mode. Paths from the scan inputs and the enable
# and to the scan outputs then get the shift period of 4,000 ps, which is
# about four clk cycles or two aclk cycles.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 4 -from $core_scan_inputs
set_multicycle_path -hold 3 -from $core_scan_inputs
set_multicycle_path -setup 4 -to $core_scan_outputs
set_multicycle_path -hold 3 -to $core_scan_outputs
set_multicycle_path -setup 2 -from [get_ports {scan_in[7]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[7]}]
set_multicycle_path -setup 2 -to [get_ports {scan_out[7]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[7]}]
