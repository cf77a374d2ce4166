set corners {slow fast}
source flow/bpp_port/setup.tcl
source flow/bpp_port/measure.tcl
source flow/bpp_port/hold.tcl
read_db build/port/stitch/3_1_stitch.odb
set ::scan_free 1
read_constraints flow/bpp_port/func.sdc
set_dont_use $dont_use
source $kit/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, but the trees are routed on M4 and M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# The RTL's clock gates are the kit's ICGx1 in RVT. Sized up to ICGx4 in LVT, each drives its
# branch's first buffer in 30 ps instead of 41.
set gate_master [$db findMaster ICGx4_ASAP7_75t_[lindex $vt_tags 0]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Clock trees. Clusters of up to 30 sinks on BUFx12f and BUFx16f keep every branch below a
# clock gate to three buffers.
set clock_buffers [lmap size {12f 16f} {set name BUFx${size}_ASAP7_75t_[lindex $vt_tags 0]}]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
    -buf_list $clock_buffers -repair_clock_nets

file mkdir build/port/cts
write_db build/port/cts/4_1_tree.odb

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints flow/bpp_port/func.sdc
estimate_parasitics -placement
report_insertion clk_core
report_insertion clk_port
report_capture_band slow
report_capture_band fast
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair at both corners. With scan_en and test_mode free, the chains' links are timed
# as well. The hold margin covers flat timing at the top, which reads hold up to 6 ps worse.
# Inputs into registers need about 60 ps of hold delay at the slow corner, because their data
# counts from the mean clock arrival and the registers' late clocks come after it. The kit's hold
# buffers (HB1 to HB4), barred with the other weakest cells, give that delay in fewer cells. The
# inputs keep 15 ps, since routing moved them by up to 12 ps.
unset_dont_use [get_lib_cells HB*]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8
repair_input_hold 15 -placement
detailed_placement
optimize_mirroring
global_connect

# checks
check_placement -verbose
check_supplies

write_db build/port/cts/4_cts.odb

# timing, parasitics from placement
estimate_parasitics -placement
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
