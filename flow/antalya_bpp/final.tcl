source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(TOP_BUILD)/route/5_route.odb
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc

# fill every row, in each threshold flavour that it holds
set fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
             FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

set fill $::env(TOP_BUILD)/fill
write_db $fill/6_1_fill.odb
write_def $fill/6_1_fill.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $fill/6_1_fill.v

# extracted timing at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $fill/6_1_fill.spef
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $fill/timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $fill/timing.rpt
report_wns
report_tns
report_design_area
