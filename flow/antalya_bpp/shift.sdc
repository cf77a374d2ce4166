source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg
# the divider's clock gate passes every core edge through its test enable in this mode, so the cfg
# domain shifts on clk_core; the clock is named on the gate's output as in the functional mode
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_clkrst*]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 1 \
    [get_pins -of_objects $divider_gate -filter "direction == output"]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# clk_port0 to clk_port7
for {set n 0} {$n < 8} {incr n} {
    create_clock -name clk_port$n -period 10000 [get_ports clk_port$n]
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

# shift mode
# scan enable selects the chains, and test mode bypasses the divider and the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset pin high for the whole shift, so the pins are constant here and their
# paths, which pass the bypassed synchronizers, are left untimed. The scan shift simulation asserts
# that no reset pin leaves 1 while the chains shift.
set_case_analysis 1 [get_ports [list rst_n rst_cfg_n port*_rst_n]]
# The tester holds the sample and window pins low for the whole shift, since every capture register
# takes its scan input there. Their paths are left untimed in this mode, and the scan shift simulation
# asserts that none of them leaves 0.
set_case_analysis 0 [get_ports [list port*_data* port*_window]]

# pin environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# scan chains, chain 0 of each partition and the top's chain on clk_core, chain 1 on the port clock
set core_outside [at_mean_arrival clk_core]
set core_scan_inputs [get_ports {scan_in port*_scan_in[0]}]
set core_scan_outputs [get_ports {scan_out port*_scan_out[0]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
# the top has no register on a port clock, so chain 1 counts from the clk_portN pin, as the samples do in
# the functional mode, and the partition's view carries the clock's insertion behind that pin
for {set n 0} {$n < 8} {incr n} {
    set_input_delay -clock clk_port$n -max 4000 [get_ports port${n}_scan_in\[1\]]
    set_input_delay -clock clk_port$n -min 0 [get_ports port${n}_scan_in\[1\]]
    set_output_delay -clock clk_port$n -max 4000 [get_ports port${n}_scan_out\[1\]]
    set_output_delay -clock clk_port$n -min 0 [get_ports port${n}_scan_out\[1\]]
}

# functional pins, driven and read by the tester during shift
set cfg_outside [at_mean_arrival clk_cfg]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
# cfg_phase is timed with the AXI4-Lite pins, since its user is the AXI4-Lite master
set axil_outputs [get_ports -filter "direction == output" [list s_axil_* cfg_phase]]
set_input_delay {*}$cfg_outside -max 4000 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 4000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs
set stream_outputs [get_ports [list m_axis_tdata* m_axis_tvalid m_axis_tlast]]
set_input_delay {*}$core_outside -max 4000 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 4000 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
