source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set route $::env(ROUTE_DIR)
read_db $route/5_1_global.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc

# antennas
# the kit's technology LEF has no antenna rules, so the check has nothing to find and no diode is placed
check_antennas -report_file $route/global_antennas.rpt

# detailed route
detailed_route -output_drc $route/drc.rpt -output_maze $route/maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $route/antennas.rpt
if {![design_is_routed]} {
    error "route: the design has unrouted nets"
}
# the spine goes back to ordinary wiring outside this session, from this DEF
write_def $route/5_2_special.def
