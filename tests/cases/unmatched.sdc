source $::env(CONSTRAINTS_DIR)/flow.sdc

# a port that the design does not have
set_input_delay -clock clk -max 100 [get_ports smp_i_ready]
