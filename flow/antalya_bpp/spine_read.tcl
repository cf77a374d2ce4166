foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(SPINE_MERGED)

# the keep-outs that spine_splice.tcl put beside the drops for the signal route
set block [ord::get_db_block]
set keepouts 0
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr keepouts
}
puts "spine: $keepouts keep-out obstructions removed"

# the DEF keeps no supply connections or rules, so they are set again as pdn.tcl sets them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(SPINE_RESTORED)
