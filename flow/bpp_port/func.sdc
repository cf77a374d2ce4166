source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 960 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_port
create_clock -name clk_port -period 1280 [get_ports clk_port]
set_clock_uncertainty -setup 40 [get_clocks clk_port]
set_clock_uncertainty -hold 10 [get_clocks clk_port]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Functional mode holds the scan muxes and the clock gates' test enables off. The flow's timing
# repair sets scan_free, which leaves both free, so that the shift paths get hold repair too.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads. The timing views are written without the driving cell, because
# write_timing_model would add its delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# sample ports, timed at the pins against the forwarded clock
set sample_inputs [get_ports {sample_data[*] sample_window}]
set_input_delay -clock clk_port -max 900 $sample_inputs
set_input_delay -clock clk_port -min 340 $sample_inputs

# port-side scan pins
set port_outside [at_mean_arrival clk_port]
set_input_delay {*}$port_outside -max 700 [get_ports {scan_in[1]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$port_outside -max 700 [get_ports {scan_out[1]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[1]}]

# core side, broadcast and buffer inputs go straight into registers
set core_inputs [get_ports {core_rst seq_* tmpl_data[*] buf_rdata[*] res_ready cfg_clear scan_in[0]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 700 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# core side, every output leaves a register
set core_outputs [get_ports {buf_ce buf_we buf_addr[*] buf_wdata[*] res_valid res_data[*] stat_* scan_out[0]}]
set_output_delay {*}$core_outside -max 700 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# port_rst_n is asynchronous and is taken only by reset synchronizers on both clocks.
# Its delay is bounded to one core period and hold against the unrelated edge is not checked.
set_max_delay 960 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]

# Into clk_core go the Gray write pointer, the ack and the overflow toggle through two-flop
# synchronizers, and the fifo words, which are read only after the synchronized write pointer
# shows them written. One core period bounds pointer skew and word delay alike.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk_port] -to [get_clocks clk_core]
# the two clocks have no fixed phase, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_port] -to [get_clocks clk_core]

# Into clk_port goes only the Gray read pointer, through a two-flop synchronizer.
# One core period keeps its bits within one step of each other at the port side.
set_max_delay 960 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_port]
# the two clocks have no fixed phase, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_port]
