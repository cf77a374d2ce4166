source flow/bpp_port/func.sdc

# a port that the partition does not have
set_input_delay -clock clk_core -max 100 [get_ports seq_stop]
