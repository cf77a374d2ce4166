source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(TOP_BUILD)/cts/4_cts.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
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
write_db $route/5_1_global.odb

# each net's routed length against its pins' spread, for detours.py
report_wire_length -net * -global_route -file $route/global_lengths.csv
write_def $route/5_1_global.def

# timing at global route, slow corner, the spine by its extracted wires
estimate_parasitics -global_routing
read_spef $::env(TOP_BUILD)/spine/spine.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $route/global_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $route/global_timing.rpt
foreach clock [get_clocks *] {
    set worst ""
    foreach path [find_timing_paths -path_delay max -to $clock] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne ""} {
        puts [format "global route: %-10s setup slack %8.1f ps" [get_name $clock] $worst]
    }
}
