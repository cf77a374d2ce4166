source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_FOLDER)
file mkdir $views

# one corner per session, so that the fast view keeps its own clock-to-output
read_db $::env(VIEW_DATABASE)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# the top's constraints without its driving cells, since write_timing_model counts the clock
# port's driver into every arc
set source [open flow/antalya_bpp/func.sdc]
set constraints [read $source]
close $source
set view_sdc $::env(VIEW_LOGS)/antalya_bpp_view.sdc
set sdc [open $view_sdc w]
foreach line [split [string map [list "\\\n" " "] $constraints] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc $line
    }
}
close $sdc
set ::clock_tree_built 1
read_sdc $view_sdc

# Parasitics are extracted at this corner with the kit's rules. A database before routing
# (VIEW_ESTIMATE=1) gets placement estimates instead and no SPEF, for early views only.
if {[info exists ::env(VIEW_ESTIMATE)] && $::env(VIEW_ESTIMATE)} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $views/antalya_bpp_$corner.spef
    read_spef $views/antalya_bpp_$corner.spef
}

write_timing_model -library_name antalya_bpp_$corner -cell_name antalya_bpp $views/antalya_bpp_$corner.lib

# timing of the session the model was written from
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# the layout abstract needs no timing, so the slow session writes it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/antalya_bpp.lef
}
