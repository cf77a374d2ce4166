source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(TOP_BUILD)/floorplan/2_floorplan.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
read_sdc flow/antalya_bpp/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE)

# The partition's timing model holds its own clk_core latency, and the tree is built to clock the top's
# registers with the partition's, so until then they are given that latency too.
set model [open [lsearch -inline $::env(TOP_SLOW_LIBS) *bpp_port*]]
set text [read $model]
close $model
regexp -start [string first {pin("clk_core")} $text] {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)} \
    $text -> port_latency
puts "place: partition clk_core latency $port_latency ps"
set_clock_latency $port_latency [get_clocks clk_core]
set_clock_latency 0 [get_pins u_port*/clk_core]

# Until the chain is stitched, scan_in feeds every scan input at once. Those paths are not the chain's
# and are left out of repair and of the report.
set_false_path -from [get_ports scan_in]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# global placement around the fixed macros
# At a target density of 0.6 the west-end logic packed against its region's edge and overflowed global
# routing there; 0.35 gave the least overflow of 0.25, 0.35 and 0.5.
global_placement -timing_driven -density 0.35 -pad_left 1 -pad_right 1

# The band's regions steer global placement only. The legaliser keeps every other cell out of them,
# the port and repair buffers too, so they go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# long wires and electrical limits
# scan enable and test mode are left free for repair, so that their nets get buffer trees and the shift
# paths are repaired like the others; held by case analysis, they would keep one driver for every scan
# flop. Timing-driven placement keeps them held, since rebuffering the scan enable net stops with RSZ-2008.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design

# setup repair, so that what stays failing is the design's own
repair_timing -setup -setup_margin 0 -max_passes 10

# legal placement
detailed_placement
check_placement -verbose
write_db $::env(TOP_BUILD)/place/3_place.odb

# timing at the slow corner, clocks ideal
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set report $::env(TOP_BUILD)/place/timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "worst slack by clock"
puts [format "%-10s %10s %12s %10s" clock "WNS ps" "TNS ps" failing]
foreach clock [get_clocks *] {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts [format "%-10s %10.1f %12.1f %10d" [get_name $clock] $worst $total $failing]
}
report_wns
report_tns
report_design_area
