create_clock -name clk_core -period 960 [get_ports clk_core]
create_clock -name clk_port -period 1280 [get_ports clk_port]
