foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(SPINE_MERGED)

# the DEF keeps no supply connections or rules, so they are set again as pdn.tcl sets them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(SPINE_RESTORED)
