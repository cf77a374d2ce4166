source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# routed database in, filled database, netlist and parasitics out, as FILL_OUTPUT.odb and the others
set output $::env(FILL_OUTPUT)
read_db $::env(FILL_INPUT)
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}

# fill every row, in each threshold flavour that it holds
set fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $output.v

# extracted timing at the slow corner
# The kit's technology LEF gives the vias no resistance, and setRC.tcl sets the values that sign-off uses.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > [file dirname $output]/timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> [file dirname $output]/timing.rpt
report_wns
report_tns
report_design_area
