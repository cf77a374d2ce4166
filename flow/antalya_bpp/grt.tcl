source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

define_corners slow fast
read_db $::env(TOP_BUILD)/cts/4_cts.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
set route $::env(TOP_BUILD)/route

# spine, routed on its own ahead of the signals and held as special wiring
set ::env(SPINE_ROUTED) $::env(TOP_BUILD)/spine/spine.odb
source flow/antalya_bpp/spine_splice.tcl

# The trees below the taps route on M5 to M7.
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M5-$::env(TOP_ROUTING_LAYER)
# The layers above M4 carry few pins, so the detailed router needs less of their capacity held back;
# with 0.25 on every layer the first pass overflowed by 9,683, with 0.1 above M4 by 3,461.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$::env(TOP_ROUTING_LAYER) 0.1

# global route
# Overflow is allowed here only so that the stage writes its database and reports; the detailed route is
# started only from a global route without overflow.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $route/congestion.rpt -verbose

# repair on the global route's wires
# The placement's estimates missed the global route by up to 110 ps, on rst_n's 1,000 um to the far
# partitions' port_rst_n and on the arbiter's grant logic, so setup and then hold are repaired again here.
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $::env(TOP_BUILD)/spine/spine.spef
read_sdc flow/antalya_bpp/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# The routed top's extraction read up to 473.6 ps of slew on 167 pins where these estimates read none over
# the 320 ps limit, so the electrical repair keeps 40% of slew and 20% of load in hand. Setup and hold keep
# 10 ps for the difference between these estimates and extraction.
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -setup_margin 10 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
# The spine's own wire on M3 lands on each partition's clk_core pin, which check_placement counts as a
# blocked layer (DPL-0010) and fails. Its list is printed, and the detailed route judges the shapes.
if {[catch {check_placement -verbose} message]} {
    puts "global route: check_placement: $message"
}
global_route -end_incremental -congestion_report_file $route/congestion_incremental.rpt
write_db $route/5_1_global.odb

# each net's routed length against its pins' spread, for detours.py
report_wire_length -net * -global_route -file $route/global_lengths.csv
write_def $route/5_1_global.def

# timing at global route, slow corner, the spine by its extracted wires
estimate_parasitics -global_routing
read_spef $::env(TOP_BUILD)/spine/spine.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $route/global_timing.rpt
report_checks -path_delay max -to [get_pins u_port*/port_rst_n] -digits 1 >> $route/global_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $route/global_timing.rpt
foreach corner {slow fast} {
    foreach clock [get_clocks *] {
        foreach delay {max min} {
            set worst ""
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -to $clock -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    incr failing
                }
            }
            if {$worst ne ""} {
                puts [format "global route: %-10s %-5s %-5s slack %8.1f ps, %d failing" [get_name $clock] $corner \
                    [expr {$delay eq "max" ? "setup" : "hold"}] $worst $failing]
            }
        }
    }
}
report_design_area
