# clocks, both at the scan shift rate and edge-aligned
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name aclk -period 4000 [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shifting: every flop takes its scan input, and the clock gates are held open
# by their test enable
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# every port has the same budget in shift
set core_inputs [get_ports {rst_n smp_i_valid smp_i_sync smp_i_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {smp_o_valid smp_o_sync smp_o_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_inputs [get_ports {aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $core_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $axi_inputs
set_load 10 $core_outputs
set_load 10 $axi_outputs

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# core ports and chains 0 to 6
set_input_delay {*}$core_edge -max 890 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 890 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI4-Lite and chain 7
set_input_delay {*}$axi_edge -max 890 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 890 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
