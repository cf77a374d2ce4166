source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 960 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg
# the divided clock is created on the output of the divider's clock gate cell, since a generated clock on
# the toggle register's own output stops the tree builder; the gate passes one core pulse in two
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_clkrst*]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# clk_port0 to clk_port7
# each port clock meets clk_core only inside its partition, so the top has no path between them to bound
for {set n 0} {$n < 8} {incr n} {
    create_clock -name clk_port$n -period 1280 [get_ports clk_port$n]
}
set_clock_uncertainty -setup 40 [get_clocks clk_port*]
set_clock_uncertainty -hold 10 [get_clocks clk_port*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so their delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# functional mode
# scan shift and the test bypasses of the divider and the reset synchronizers are off in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# pin environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# sample ports, at the pins against their forwarded clock
for {set n 0} {$n < 8} {incr n} {
    set samples [get_ports [list port${n}_data* port${n}_window]]
    set_input_delay -clock clk_port$n -max 900 $samples
    set_input_delay -clock clk_port$n -min 340 $samples
}

# AXI4-Lite
set cfg_outside [at_mean_arrival clk_cfg]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_outside -max 860 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 860 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# divider phase
# cfg_phase leaves a core register and is read on every core edge by the AXI4-Lite master, which the
# chip clocks at the mean arrival of clk_cfg. Its budget therefore counts from that arrival. Against
# clk_cfg the tightest launch is the core edge one core period ahead of a cfg edge, and hold is the same
# edge, so every core edge is covered.
set_output_delay {*}$cfg_outside -max 400 [get_ports cfg_phase]
set_output_delay {*}$cfg_outside -min 0 [get_ports cfg_phase]

# result stream
set core_outside [at_mean_arrival clk_core]
set stream_outputs [get_ports [list m_axis_tdata* m_axis_tvalid m_axis_tlast]]
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# scan, chain 0 of each partition and the top's chain on clk_core, chain 1 on the port clock
set core_scan_inputs [get_ports {scan_in port*_scan_in[0]}]
set core_scan_outputs [get_ports {scan_out port*_scan_out[0]}]
set_input_delay {*}$core_outside -max 480 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 480 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
for {set n 0} {$n < 8} {incr n} {
    set port_outside [at_mean_arrival clk_port$n]
    set_input_delay {*}$port_outside -max 640 [get_ports port${n}_scan_in\[1\]]
    set_input_delay {*}$port_outside -min 0 [get_ports port${n}_scan_in\[1\]]
    set_output_delay {*}$port_outside -max 640 [get_ports port${n}_scan_out\[1\]]
    set_output_delay {*}$port_outside -min 0 [get_ports port${n}_scan_out\[1\]]
}

# resets
# every reset pin is asynchronous and enters through a synchronizer, so its paths get a bound of one
# core period instead of a clock, and no hold check
set resets [get_ports [list rst_n rst_cfg_n port*_rst_n]]
set_max_delay 960 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
