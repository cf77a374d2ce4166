source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_DATABASE)
set libs [expr {$corner eq "slow" ? $::env(TOP_SLOW_LIBS) : $::env(TOP_FAST_LIBS)}]
foreach lib $libs {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/antalya_bpp/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M6
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
    if {[info exists ::env(SPINE_SPEF)]} {
        read_spef $::env(SPINE_SPEF)
    }
}

# partition insertion, from its timing model
set model [open [lsearch -inline $libs *bpp_port*]]
set text [read $model]
close $model
regexp -start [string first {pin("clk_core")} $text] {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)} \
    $text -> port_insertion

proc spread {name pins} {
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "%-34s %5d %9.1f %9.1f %9.1f %9.1f" $name [llength $pins] [lindex $early 0] [lindex $late 0] $mean \
        [lindex $late end]]
    return [list [lindex $early 0] [lindex $late end]]
}

proc spread_late {pins} {
    set late {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
    }
    set late [lsort -real $late]
    return [list [lindex $late 0] [lindex $late end]]
}

# clock pins of the top's registers, latches and memories, and of the partitions
set cfg_pins [get_pins -of_objects [all_registers -clock clk_cfg] -filter "is_clock"]
set core_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cfg_pins $pin] < 0 && ![string match fakeram* [get_property $cell ref_name]]
        && [get_property $cell ref_name] ne "bpp_port"} {
        lappend core_pins $pin
    }
}
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set port_pins [get_pins u_port*/clk_core]

puts "clock arrival at $corner, ps (early minimum, late minimum, late mean, late maximum)"
puts [format "%-34s %5s %9s %9s %9s %9s" sinks count early late mean "late max"]
lassign [spread "clk_core, top registers" $core_pins] core_early core_late
lassign [spread "clk_core, top memories" $memory_pins] memory_early memory_late
lassign [spread "clk_core, partition pins" $port_pins] port_early port_late
lassign [spread "clk_cfg, registers" $cfg_pins] cfg_early cfg_late
foreach pin $port_pins {
    puts [format "  %-32s %15.1f %9.1f" [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise]]
}

# both levels
# The partitions' registers are taken at their pins plus the insertion of the partition's model. Skew
# compares late arrivals, so that the derates of the shared trunk do not count.
set first [expr {min($core_early, $memory_early, $port_early + $port_insertion)}]
set last [expr {max($core_late, $memory_late, $port_late + $port_insertion)}]
set least [expr {min([lindex [spread_late $core_pins] 0], [lindex [spread_late $memory_pins] 0], \
                     [lindex [spread_late $port_pins] 0] + $port_insertion)}]
puts [format "partition insertion from its model %.1f ps" $port_insertion]
puts [format "clk_core insertion, both levels: %.1f ps" $last]
puts [format "clk_core skew, both levels: %.1f ps late, %.1f ps late less early" [expr {$last - $least}] \
    [expr {$last - $first}]]
puts [format "clk_cfg insertion: %.1f ps" $cfg_late]
report_clock_skew -digits 1
