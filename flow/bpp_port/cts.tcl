set corners {slow fast}
source flow/bpp_port/setup.tcl
source flow/bpp_port/measure.tcl
source flow/bpp_port/hold.tcl
source flow/bpp_port/clock_cells.tcl
read_db build/port/stitch/3_1_stitch.odb
read_lef -library $kit/lef/asap7sc7p5t_28_${clock_vt}_1x_220121a.lef
set ::scan_free 1
read_constraints flow/bpp_port/func.sdc
set_dont_use $dont_use
source $kit/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, but the trees are routed on M4 and M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# The RTL's clock gates are the kit's ICGx1 in RVT. Sized up to ICGx4 in SLVT, each drives its
# branch's first buffer in about 24 ps at SS instead of 41.
set gate_master [$db findMaster ICGx4_ASAP7_75t_$clock_vt]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Clock trees. Clusters of up to 30 sinks on BUFx12f and BUFx16f keep every branch below a
# clock gate to three buffers. SLVT takes about 35 ps off the latest clk_core register.
set clock_buffers [lmap size {12f 16f} {set name BUFx${size}_ASAP7_75t_$clock_vt}]
unset_dont_use $clock_buffers
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
    -buf_list $clock_buffers -repair_clock_nets
set_dont_use $dont_use

# The cache rows take buf_rdata straight from an input, whose hold counts from the early mean clock
# arrival while the rows capture on the late one. Their six gates are therefore fed one tree level
# up, which clocks the rows about 11 ps ahead of the mean, and a leaf buffer left without loads goes.
set cache_gates {}
foreach inst [$block getInsts] {
    if {[string match "u_fetch/g_cache*u_gate/u_cell" [$inst getName]]} {
        lappend cache_gates $inst
    }
}
foreach inst $cache_gates {
    set clock_pin [$inst findITerm CLK]
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm A] getNet]
    set leaf_net [[$leaf findITerm Y] getNet]
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
    }
}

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
# An input into a register launches from the mean clock arrival taken early and is captured on
# the register's late clock, so even a register at the mean needs about 30 ps of data delay at
# FF. The kit's hold buffers (HB1 to HB4), barred with the other weakest cells, give that delay
# in fewer cells. The inputs keep 15 ps, since routing moved them by up to 12 ps. The hold repair
# keeps 10 ps of setup, because the HB4 cells that it put ahead of port buffers without that margin
# left buf_rdata 5.8 ps short of setup after global route.
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 10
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
