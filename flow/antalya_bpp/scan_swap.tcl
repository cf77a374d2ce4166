source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(TOP_BUILD)/floorplan/2_1_floorplan.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
read_sdc flow/antalya_bpp/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_input [[$block findBTerm scan_in] getNet]

# One chain for the top. In shift the divider's clock gate passes clk_core, so the core and the cfg
# registers shift on the same clock. Until the chain is stitched, every scan input hangs on scan_in
# and every scan enable on scan_en. SDFH has the same QN output as DFFHQN, so the swap keeps the
# function. The cfg registers come first, since all_registers also lists them under the master clock.
foreach clock {clk_cfg clk_core} {
    set count 0
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        set master [$inst getMaster]
        if {![string match DFFHQN* [$master getName]]} continue

        set scan_master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
        set clock_net [[$inst findITerm CLK] getNet]
        set data_net [[$inst findITerm D] getNet]
        set output_net [[$inst findITerm QN] getNet]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $scan_master $name]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $data_net
        if {$output_net ne "NULL"} {
            [$inst findITerm QN] connect $output_net
        }
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $scan_input
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr count
    }
    puts "scan_swap: $count flops on $clock"
}

# only the reset synchronizers' flops, which clear asynchronously, have no scan twin
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        error "[$inst getName] is a plain flop on no chain"
    }
}

write_db $::env(TOP_BUILD)/floorplan/2_2_scan_swap.odb
