source flow/bpp_port/setup.tcl

# netlist
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_verilog build/port/synth/1_synth.v
link_design bpp_port
read_constraints flow/bpp_port/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Every DFFHQN becomes the SDFH of the same drive, which has the same QN output. Until the chains
# are stitched, SI is joined to D, so that the scan mux changes nothing and adds no path of its own,
# and SE hangs on scan_en. Chain 0 will take the clk_core flops and chain 1 the clk_port flops.
set scan_enable [[$block findBTerm scan_en] getNet]
array set swapped {}
foreach {clock chain} {clk_core 0 clk_port 1} {
    set count 0
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        set master [$inst getMaster]
        if {![string match DFFHQN* [$master getName]]} continue
        if {[info exists swapped($name)]} {
            error "$name is clocked by more than one clock"
        }

        set scan_master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
        set clock_net [[$inst findITerm CLK] getNet]
        set data_net [[$inst findITerm D] getNet]
        set output_net [[$inst findITerm QN] getNet]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $scan_master $name]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $data_net
        if {$output_net ne "NULL"} {
            [$inst findITerm QN] connect $output_net
        }
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $data_net
        set swapped($name) $chain
        incr count
    }
    puts "$clock: $count scan flops for chain $chain"
}

# only the reset synchronizers' flops, which clear asynchronously, have no scan twin
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        error "[$inst getName] is a plain flop on no chain"
    }
}
report_cell_usage

file mkdir build/port/scan
write_db build/port/scan/2_1_scan.odb
