source [file dirname [info script]]/read_design.tcl
source [file dirname [info script]]/arrival.tcl

# arrivals are searched once, before they are read
sta::worst_slack_cmd max

# clock sinks: every flop and memory clock pin, clock gates and scan lockup latches aside
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram7_*" *]
set sinks [all_registers -edge_triggered -clock_pins]
foreach memory $memories {
    lappend sinks {*}[get_pins -of_objects $memory -filter "direction == input && is_clock == 1"]
}

# latest arrival of each clock's rising edge, from the clk_core pin, at the slow corner with variation
set core_source [arrival [sta::get_port_pin [get_ports clk_core]] max clk_core]
set groups [dict create top {} memories {} partitions {} clk_cfg {}]
set seen {}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set config [arrival $pin max clk_cfg]
    if {$config ne ""} {
        dict lappend groups clk_cfg [list [expr {$config - $core_source}] $cell_name]
        continue
    }
    set core [arrival $pin max clk_core]
    if {$core eq ""} continue
    set in_top [expr {[string first / $cell_name] < 0}]
    if {[string match fakeram7_* $master]} {
        set group memories
    } elseif {$in_top} {
        set group top
    } else {
        set group partitions
    }
    dict lappend groups $group [list [expr {$core - $core_source}] $cell_name]
}

# arrivals by group for the log
dict for {group times} $groups {
    set times [lsort -real -index 0 $times]
    if {[llength $times]} {
        puts [format "%-10s %6d sinks, %7.1f to %7.1f ps, earliest %s, latest %s" $group [llength $times] \
            [lindex $times 0 0] [lindex $times end 0] [lindex $times 0 1] [lindex $times end 1]]
    } else {
        puts [format "%-10s %6d sinks" $group 0]
    }
}
foreach group {top memories partitions clk_cfg} {
    if {![llength [dict get $groups $group]]} {
        puts "FAIL no $group sinks on the clock"
        exit 1
    }
}
if {[llength [dict get $groups memories]] != 10} {
    puts "FAIL [llength [dict get $groups memories]] memories on clk_core, not 10"
    exit 1
}

set leaves [lmap entry [concat [dict get $groups top] [dict get $groups memories] [dict get $groups partitions]] {lindex $entry 0}]
set insertion [tcl::mathfunc::max {*}$leaves]
set skew [expr {[tcl::mathfunc::max {*}$leaves] - [tcl::mathfunc::min {*}$leaves]}]
set config_insertion [tcl::mathfunc::max {*}[lmap entry [dict get $groups clk_cfg] {lindex $entry 0}]]
figure clk_core_insertion_${corner}_ps $insertion [expr {$insertion <= 600}]
figure clk_core_skew_${corner}_ps $skew [expr {$skew <= 100}]
figure clk_cfg_insertion_${corner}_ps $config_insertion [expr {$config_insertion <= 420}]

finish
