set corners {slow fast}
source flow/bpp_port/setup.tcl
source flow/bpp_port/measure.tcl
source flow/bpp_port/hold.tcl
source flow/bpp_port/clock_cells.tcl
read_db build/port/cts/4_cts.odb
set ::clock_tree_built 1
set ::scan_free 1
read_constraints flow/bpp_port/func.sdc
set_dont_use $dont_use
source $kit/setRC.tcl

# global route on M2 to M5, clocks on M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
file mkdir build/port/route
global_route -congestion_report_file build/port/route/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner $corners {
    report_corner_slack $corner
}

# Timing repair with global route parasitics, then legalization and a second global route. Slew
# and load were repaired at placement and after stitching, and a repair_design here ran for minutes
# without a change. The router's incremental mode crashes on the nets that repair_input_hold makes
# by odb, so the second route is a whole one.
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 10
repair_input_hold 15 -global_routing
detailed_placement
global_route -congestion_report_file build/port/route/congestion_repair.rpt -verbose

# checks
global_connect
check_placement -verbose
check_supplies

write_db build/port/route/5_1_grt.odb

# timing, parasitics from global route
estimate_parasitics -global_routing
report_design_area
report_insertion clk_core
report_insertion clk_port
report_capture_band slow
report_capture_band fast
foreach corner $corners {
    report_corner_slack $corner
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
