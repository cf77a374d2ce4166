# Clock arrival at a clock's registers, clock gates aside: least, mean and most, late arrivals at the
# slowest corner loaded and early ones at the fastest. It counts the delay of the port's driving
# cell where the constraints give one.
proc report_insertion {clock} {
    foreach {side property} {late arrival_max_rise early arrival_min_rise} {
        set times [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {get_property $pin $property}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%s insertion, %s: %.1f to %.1f ps, mean %.1f ps, over %d registers" $clock $side \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [llength $times]]
    }
}

# Capture band: the data delay from each sample pin to its register less the clock delay to that
# register, spread over the 257 bits, for setup (late data, early clock) and hold (the reverse).
proc report_capture_band {corner} {
    foreach {side check} {max setup min hold} {
        set offsets {}
        foreach path [find_timing_paths -from [get_ports {sample_data[*] sample_window}] -corner $corner \
                          -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
            lappend offsets [sta::time_sta_ui [expr {[$path data_arrival_time] - [$path target_clk_delay]}]]
        }
        if {[llength $offsets] != 257} {
            error "the sample pins reach [llength $offsets] registers, not 257"
        }
        set least [tcl::mathfunc::min {*}$offsets]
        set most [tcl::mathfunc::max {*}$offsets]
        puts [format "capture band, %s, %s: %.1f ps (arrival less clock delay %.1f to %.1f ps)" \
            $corner $check [expr {$most - $least}] $least $most]
    }
}

# worst slack, total negative slack and failing endpoints of setup and hold at one corner
proc report_corner_slack {corner} {
    foreach {side check} {max setup min hold} {
        set worst [[lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]
        set failing [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                         -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [$path slack]}]
        }
        puts [format "%s %s: worst slack %.1f ps, total %.1f ps over %d failing endpoints" $corner $check \
            [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $failing]]
    }
}
