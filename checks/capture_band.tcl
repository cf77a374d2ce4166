source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/arrival.tcl

# arrivals are searched once, before they are read
sta::worst_slack_cmd max

# sample ports and their forwarded clock, for the partition alone or for each port of the top
if {$level eq "top"} {
    set ports {}
    for {set n 0} {$n < 8} {incr n} {
        lappend ports port$n port${n}_data port${n}_window clk_port$n clk_port$n
    }
} else {
    set ports {bpp_port sample_data sample_window clk_port clk_port}
}

foreach {label data window clock_pin clock} $ports {
    set clock_source [arrival [sta::get_port_pin [get_ports $clock_pin]] max $clock]
    set offsets(setup) {}
    set offsets(hold) {}
    set data_delays {}
    set clock_delays {}
    set insertion 0.0
    set registers 0
    foreach port [get_ports [list $data\[*\] $window]] {
        set pin [sta::get_port_pin $port]
        set endpoints [sta::get_fanout -from $pin -endpoints_only -flat]
        set registers_reached [lsort -unique [lmap endpoint $endpoints {get_full_name [$endpoint instance]}]]
        if {[llength $registers_reached] != 1} {
            puts "FAIL [get_full_name $port] reaches [llength $registers_reached] registers, not one"
            set ::failed 1
            continue
        }
        incr registers

        # the scan input of an unstitched flop shares the net, and the data input is the one measured
        set capture [lindex $endpoints 0]
        foreach endpoint $endpoints {
            if {[get_property $endpoint lib_pin_name] eq "D"} {
                set capture $endpoint
            }
        }
        set clock_pin [get_pins -of_objects [$capture instance] -filter "is_register_clock == 1"]

        # data delay minus clock delay, both counted from the pins: late data against the early
        # clock as setup sees them, early data against the late clock as hold does
        foreach {check data_side clock_side} {setup max min hold min max} {
            set data_delay [expr {[arrival $capture $data_side] - [arrival $pin $data_side]}]
            set clock_delay [expr {[arrival $clock_pin $clock_side $clock] - $clock_source}]
            lappend offsets($check) [expr {$data_delay - $clock_delay}]
            if {$check eq "setup"} {
                lappend data_delays $data_delay
                lappend clock_delays $clock_delay
            }
        }
        set insertion [expr {max($insertion, [arrival $clock_pin max $clock] - $clock_source)}]
    }
    if {$registers != 257} {
        puts "FAIL $label has $registers capture registers, not 257"
        set ::failed 1
    }

    if {[llength $data_delays]} {
        puts [format "%s late data delay %.1f to %.1f ps, early clock delay %.1f to %.1f ps" $label \
            [tcl::mathfunc::min {*}$data_delays] [tcl::mathfunc::max {*}$data_delays] \
            [tcl::mathfunc::min {*}$clock_delays] [tcl::mathfunc::max {*}$clock_delays]]
    }

    # the band is the wider of the two
    set band 0.0
    foreach check {setup hold} {
        if {[llength $offsets($check)]} {
            set least [tcl::mathfunc::min {*}$offsets($check)]
            set most [tcl::mathfunc::max {*}$offsets($check)]
            puts [format "%s %s offsets %.1f to %.1f ps" $label $check $least $most]
            set band [expr {max($band, $most - $least)}]
        }
    }
    figure capture_band_${label}_${corner}_ps $band [expr {$band <= 80}]
    figure clk_port_insertion_${label}_${corner}_ps $insertion [expr {$insertion <= 300}]
}

finish
