source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(HOLD_DATABASE)
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc

# the clock that clocks a start or end point: a register's clock pin, a partition's pin or a port
proc point_clock {object} {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
        return pin
    }
    set cell $object
    if {[get_property $cell ref_name] eq "bpp_port"} {
        return partition
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        foreach clock [get_property $pin clocks] {
            return [get_name $clock]
        }
    }
    return other
}

# hold buffers by the clocks of the registers, partitions and pins behind and ahead of them
set classes [dict create]
foreach inst [get_cells -filter "ref_name =~ BUF*"] {
    if {![string match hold* [get_full_name $inst]]} continue
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set from [lsort -unique [lmap start [get_fanin -to $input -startpoints_only -flat] {
        point_clock [expr {[get_property $start direction] eq "input" && [sta::object_type $start] eq "Port" ? $start : [get_cells -of_objects $start]}]}]]
    set to [lsort -unique [lmap end [get_fanout -from $output -endpoints_only -flat] {
        point_clock [expr {[sta::object_type $end] eq "Port" ? $end : [get_cells -of_objects $end]}]}]]
    dict incr classes "[join $from ,] to [join $to ,]"
}
set total 0
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts [format "hold buffers %6d  %s" $count $class]
    incr total $count
}
puts [format "hold buffers %6d  in all" $total]
