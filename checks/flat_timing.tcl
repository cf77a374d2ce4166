source [file dirname [info script]]/read_design.tcl

set name ${mode}_${corner}

# worst paths for the log
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

# worst slack and total negative slack, in ps
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
figure flat_setup_wns_${name}_ps $setup_worst [expr {$setup_worst >= 0}]
figure flat_setup_tns_${name}_ps $setup_total [expr {$setup_total >= 0}]
figure flat_hold_wns_${name}_ps $hold_worst [expr {$hold_worst >= 0}]
figure flat_hold_tns_${name}_ps $hold_total [expr {$hold_total >= 0}]

finish
