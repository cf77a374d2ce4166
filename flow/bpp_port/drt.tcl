source flow/bpp_port/setup.tcl
source flow/bpp_port/clock_cells.tcl
read_db build/port/route/5_1_grt.odb
set ::clock_tree_built 1
read_constraints flow/bpp_port/func.sdc

# detailed route on M2 to M5
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc build/port/route/5_2_route_drc.rpt -output_maze build/port/route/maze.log \
    -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF has no antenna rules, so this finds nothing to repair on ASAP7.
set antenna_nets [check_antennas -report_file build/port/route/antennas.rpt]
puts "antenna violations: $antenna_nets nets"
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route -output_drc build/port/route/5_2_route_drc.rpt -verbose 1
    check_antennas -report_file build/port/route/antennas.rpt
}

if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db build/port/route/5_2_route.odb
