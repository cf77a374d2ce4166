set corner $::env(PORT_CORNER)
set corners [list $corner]
source flow/bpp_port/setup.tcl
source flow/bpp_port/measure.tcl
source flow/bpp_port/clock_cells.tcl
read_db build/port/final/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_constraints flow/bpp_port/func.sdc
read_spef build/port/final/6_final.spef

# The model holds the partition's own clock latency, from its pins.
set_clock_latency -source 0 [all_clocks]
file mkdir build/port/views
write_timing_model -library_name bpp_port_$corner -cell_name bpp_port build/port/views/bpp_port_$corner.lib

# what the model gives the top at this corner
report_insertion clk_core
report_insertion clk_port
report_capture_band $corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the layout abstract needs no timing, so the slow session writes it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/port/views/bpp_port.lef
}
