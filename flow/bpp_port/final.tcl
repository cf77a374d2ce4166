set corners {slow fast}
source flow/bpp_port/setup.tcl
source flow/bpp_port/measure.tcl
source flow/bpp_port/chains.tcl
source flow/bpp_port/clock_cells.tcl
read_db build/port/route/5_2_route.odb
set block [ord::get_db_block]

# Fill has no decaps, since decaps placed after routing can break spacing to the wires. Each
# threshold voltage needs its own fillers, which continue its implant.
set fillers {}
foreach tag [concat $vt_tags $clock_vt] {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# final database, layout and netlist, written before extraction, which drops the router's patches
file mkdir build/port/final
write_db build/port/final/6_final.odb
write_def build/port/final/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_[lindex $vt_tags 0]] build/port/final/6_final.v
write_scan_chains build/port/final/scan_chains.txt

# Parasitics, read back for each corner, and only then the constraints, because the core inputs
# take their reference register from the clock arrivals, which sign-off reads from extracted wires.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef build/port/final/6_final.spef
foreach corner $corners {
    read_spef -corner $corner build/port/final/6_final.spef
}
set ::clock_tree_built 1
read_constraints flow/bpp_port/func.sdc

report_design_area
report_insertion clk_core
report_insertion clk_port
foreach corner $corners {
    report_capture_band $corner
    report_corner_slack $corner
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
